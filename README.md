# Manor-TP

Manor-TP is the hit timing and clustering processor of a pixel
timing-tracker readout ASIC. It takes the hits of a 16,384-pixel matrix read
out as eight regions, corrects each hit time for amplitude walk with a
per-pixel trim, groups adjacent pixels into clusters and sends the clusters
out in time order, two per cycle on a 128-bit stream. It runs at 1.0 GHz in
ASAP7. The top level, `manor_tp`, holds ten SRAM macros (eight trim
memories, two output queue memories) and eight copies of one hardened
partition, `manor_tile`, which clusters the hits of one region.

![routed partition](runs/manor_tile.png)

![top level, placement density at its global route top-groute-15 (make top-picture)](runs/manor_tp_groute.png)

**Not signed off.** The partition is signed off: its full `signoff` run
gives SIGNOFF PASS (`runs/manor_tile_signoff.txt`, figures in
`runs/signoff.csv`), after two scripted ECO rounds on extracted parasitics
and a third that spread the clock leaf buffers over the supply rails
(`runs/tile-spread-1.rst`). The top has no routed database, GDS or sign-off
run yet. Its detailed route on the tree of `top-cts-10` reached 260
violations after 17 passes twice (`top-route-4`, `top-route-5`), each time
working its later passes on one spot, the channel between the two queue
SRAMs whose pins face each other; `top-route-5` then lost its 3 h 48 min
route to a fill error (no LVT fillers), since the stage saved its database
only after fill (`runs/top-route-5.rst`). The route stage now saves the
routed database before fill and fills both flavours. The placement now keeps
that channel free of cells and stands the queue over its SRAMs
(`top-place-11`), and its global route converges in 12 passes where the last
one left an overflow of 83 after 50 (`runs/top-place-11.rst`). Its detailed
route (`top-route-6`) had 38,058 violations after the first pass and 7,396
after the second (42,374 and 9,648 on the old placement) when it was stopped
for the session's end, without a database (`runs/top-route-6.rst`). The clock
tree gives each tile a trunk of its own, balances the register tree with
delay chains (registers at 754 to 871 ps, the tiles' flops at 798 to 830 ps),
holds every tree cell through the repairs, and rehangs registers that sat
far from their leaf: hold after the tree -50.9 ps against -241.1 in
`top-cts-10` (`top-cts-15`). Placed WNS is -130.5 ps on the new placement
(`top-place-11`) against -93.6 ps on the last (`top-place-9`), both on the
matrix inputs into the trim SRAMs. The top's own logic is 70,983 cells
against the 36,000 that the size check allows. Open items are listed in
`signoff/pending` and below. The partition's figures come from its sign-off
run on the tree of commit 7486d28; the top's from the runs named in the
table (`runs/table.rst`): `top-place-9` and `top-cts-10` with the scripts of
commit b14561c, `top-route-4` with the route stages of commit 65740db,
`top-route-5` with those of commit 37569e8, `top-route-6` with those of
commit 19b76e6, and `top-place-11`, `top-cts-14`,
`top-cts-15` and their global routes with the branch `trial-cts-balance`
(commits f61ea24 and a6600f8), merged into the main branch at commit
2500628.

RTL freeze is declared at commit 969aca9, whose change registered the
configuration bus and the trim read-back in every column (design review C8
and C9), both called for by placed timing of the top (`top-place-6`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hits accepted a cycle, sustained | 8.0 | 8.000 | bench `+test=throughput` |
| clusters out a cycle, saturated | 2.0 | 2.000 | bench `+test=throughput` (seeds 1, 2, 3, 7) |
| partition setup at SS, 1.0 GHz | WNS >= 0 | +7.4 ps, routed and extracted | sign-off, `tile-spread-1` |
| partition hold at FF | >= 0 | +14.5 ps | sign-off, `tile-spread-1` |
| partition slew | Liberty limits | met | sign-off |
| partition IR share at power-virus load | 0.3% | VDD 0.16%, VSS 0.17% | sign-off, `tile-spread-1` |
| partition DRC, LVS, equivalence | clean | clean (DRC on 36 of 126 windows, 15 rules that stock blocks break too not judged) | sign-off |
| top setup at SS | WNS >= 0 | -93.6 ps placed (ideal clocks) on the last placement, -130.5 ps on the current one; -235.7 ps on clk after the current tree; -442.1 ps on the global route's parasitics (`top-groute-14`) | `top-place-9`, `top-place-11`, `top-cts-15`, `top-groute-14` |
| top hold at FF | >= 0 | -50.9 ps after the current tree, hold repair held to 2% of the cells (-241.1 ps with the tree of `top-cts-10`); -394.8 ps on the global route's parasitics before far leaf registers were rehung (`top-groute-14`) | `top-cts-15`, `top-cts-10`, `top-groute-14` |
| top global route | no overflow | none after 12 passes on the current placement and tree (83 after 50 on the last placement with the balanced tree) | `top-groute-14`, `top-groute-13` |
| top detailed route | no violation | 42,374 after the first pass, 260 after the seventeenth, 1,549 after the eighteenth, on the last placement; no routed database (fill error) | `top-route-5` |
| top IR share | 2.1% | not measured | |
| partition cells | about 26,000 (52,000 in the limits) | 45,121 at 12 slots (55,298 at 16) | `tile-synth-1`, size check |
| top cells of its own | about 12,000 (36,000 at most) | 70,983 logic cells | size check of the current RTL |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 64% tile routed, 53% top placed | sign-off, `top-place-9` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | sign-off `coverage` (top run) |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95% (top), 96.7% and 100% (partition, after two new bench phases) | sign-off `mutants` |
| four-state reset | no unknown control output | 0 in 669 cycles | `make check-xprop` |
| scan shift | every chain | four partition chains of 1,906 to 1,908 flops and the top's ten chains (8 of 7,630, 13,477 and 92 flops) shift intact in Verilator, from two random start states | `make check-scan`, `top-place-9` |

## Open items

- The top's route is the main open item. Detailed routing on the last
  placement twice worked its later passes on the channel between the queue
  SRAMs, whose 420 pins face each other across 9.8 um, and `top-route-5`
  lost its route to a fill error after 3 h 48 min (`runs/top-route-5.rst`).
  The current placement keeps that channel free of cells (`top-place-11`)
  and its global route converges; its detailed route (`top-route-6`,
  bounded to four passes, about 1 h 45 min at 14 threads) was stopped after
  two passes for the session's end and is the next run.
- On the global route's parasitics, before far leaf registers were rehung,
  setup missed by 442.1 ps (inside merge pair 2) and hold by 394.8 ps: the
  tree's sink clustering had hung flops of two channels, 124 um apart across
  a tile, on one leaf, whose routed wire cost 221 ps (`top-groute-14`). The
  tree now rehangs such registers (44 in `top-cts-15`); gated leaves and
  clock gates far from their drivers are not yet handled.
- The top's ECO stage (`make top-eco`) is written but not in the chain to
  the finish: a dry run on the global route's parasitics of `top-cts-10`
  spent its cap of 10% in hold buffers (11,693) and left hold at -250 ps
  with 25,252 nets to reroute, since that tree's imbalance was what missed
  hold. It repeats the bookkeeping of the partition's ECO script, which stays
  unedited so that the signed-off partition's stages are not rerun.
- Placed timing of the top misses the -50 ps aim: -93.6 ps on the last
  placement (`top-place-9`) and -130.5 ps on the current one
  (`top-place-11`), on the matrix inputs into the trim SRAM's address, whose
  last gate stands in the band and drives a wire of about 110 ps back up to
  the SRAM. Two trials that moved the matrix logic back into the channel did
  worse (-123.0 and -333.4 ps, `runs/top-place-10.rst`), and one that moved
  only the address drivers beside the SRAM gave -118.8 ps on those paths and
  -119.9 ps in merge pair 2 (`top-place-12`, `runs/top-place-11.rst`).
- The top has no routed layout yet, so its timing, IR, DRC, LVS and
  equivalence are not measured, and `make signoff` has not run through. The
  flat timing, skew and per-instance IR scripts have run only on their test
  cases.
- The top's own logic is 70,983 cells against 36,000. The merge tree holds
  about 50,000: seven nodes with two inputs whose queues of 152-bit clusters
  need 8,500 to 17,000 flops before any logic, against the 3,000 cells that
  the plan gives the whole merge. The register stages of design review C8
  and C9 added about 2,500 flops. An RTL area pass and area mapping in ABC
  were tried.
- The partition is 45,121 cells at 12 slots, against the 26,000 estimate, so
  the strip is 4.4:1 and 1016 um wide rather than 5:1.
- The partition's sign-off mutant draw left three survivors. New phases of
  `bridges` (kept slots in every position) and `order` (a full reorder queue)
  catch two of them, shown on hand-mutated copies and by a partition mutant
  run (96.7% and 100%). The third, bit 21 of the tile's time register, needs
  a run longer than any in the bench. The top's draw left two, both shown
  out of reach of the ports (`doc/verification.rst`).
- The tree stage's `flow/top/balance.tcl` walks the clock tree twice in
  the same way (`register_arrivals` and `clock_tree_cells`, listed by
  `duplicates`). It is left so while the top's route runs on that tree: any
  edit to the script reruns the tree stage and every stage after it.
- The partition's spread ECO was run before its electrical report was put
  in a catch (`runs/tile-spread-1.rst`). The top's runs from `top-place-8`
  on use the partition's views of its signed-off layout, each corner written
  in a session of its own.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with slang, Verilator 5,
Icarus Verilog 13, KLayout, and Rumur for the merge model. `build/` is a link
to a cache folder that `make build` creates.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design and lock checks on both levels, mutants on the top, early sign-off on both levels, the partition through global placement and the floorplan checks |
| `make` | both levels to GDS with the hand-off views |
| `make signoff` | rebuilds every level and runs `signoff run` on each, then the project's own checks |
| `make top-picture` | the top's placement-density picture from its global route (`runs/manor_tp_groute.png`) |
| `make checks` | the project's own checks (four-state reset, SLVT share, scan shift, skew, flat timing, per-instance IR, clock slew) |
| `make model` | the Murphi model of the merge protocol (outside CI) |

`.ci/run` calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/tile`, `rtl/top`, `rtl/lib` | RTL of the partition, the top level and the wrappers |
| `models` | behavioural models of the two SRAM macros |
| `tb` | the self-checking testbench and the reference model |
| `constraints` | SDC of each level |
| `flow` | synthesis settings and the Tcl stages of each level, the check targets |
| `signoff` | sign-off configurations, locked limits and the list of open items |
| `scripts` | the project's own checks |
| `model` | the merge protocol model |
| `doc` | the specification and the rest of the manual (reStructuredText) |
| `runs` | run table, run records and pictures |
