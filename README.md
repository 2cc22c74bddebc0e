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

**Not signed off.** The partition is signed off: its full `signoff` run
gives SIGNOFF PASS (`runs/manor_tile_signoff.txt`, figures in
`runs/signoff.csv`), after two scripted ECO rounds on extracted parasitics
and a third that spread the clock leaf buffers over the supply rails
(`runs/tile-spread-1.rst`). The top's global route now converges: each
region's logic stands in a fence of its own in the band below its column's
channel, which took the overflow after two passes from 90,088 to 17,523 and
to none after twelve (`top-place-9`, `runs/top-route-2.rst`). Placed WNS is
-93.6 ps. Its clock tree (`top-cts-10`) leaves setup at -248.2 ps and hold at
-241.1 ps, since the tiles' clock pins and the register tree's leaves are
far from balanced (`runs/top-cts-10.rst`). Its route (`top-route-3`) was
restarted with the electrical repair alone at global route, since the setup
and hold repairs there made little headway against the tree's imbalance
(300 of 4,408 setup endpoints in 6 minutes, 86 hold buffers in 7). Its
detailed routing left 42,319 violations after the first pass (37 minutes,
mostly end-of-line and spacing on M2) and was in its second pass when the
session's runs ended, so the top still has no routed database. Its own
logic is 70,983 cells against the 36,000 that the size check allows. Open items are listed in `signoff/pending` and below. The
partition's figures come from its sign-off run on the tree of commit
7486d28; the top's from the runs named in the table (`runs/table.rst`) with
the scripts of commit b14561c (`top-route-3` with the route stage of commit
b328d46).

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
| top setup at SS | WNS >= 0 | -93.6 ps placed (ideal clocks), -248.2 ps after the clock tree | `top-place-9`, `top-cts-10` |
| top hold at FF | >= 0 | -241.1 ps after the clock tree (worse of the two corners), hold repair held to 2% of the cells | `top-cts-10` |
| top global route | no overflow | none after 12 passes on the placement, none after 15 passes after the clock tree | `top-place-9`, `top-route-3` |
| top detailed route | no violation | 42,319 after the first of its passes, not finished | `top-route-3` |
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

- The top's clock tree is the main open item. The registers sit at 644 ps on
  average, so the tiles, with 362 ps inside, need their clock pins at 282
  ps; hung on taps of the macro tree, they are 42 to 319 ps off that goal.
  Registers on gated branches hung on earlier taps are clocked from about
  500 ps, registers on late leaves at 825 ps, and the worst hold and setup
  paths run between the two (`runs/top-cts-10.rst`). The far tiles cannot be
  clocked earlier than about 435 ps at SS from the clock port at the centre
  of the south edge (a trunk of LVT buffers of their own reached them at 491
  ps), so the register tree has to run about 200 ps later, with the near
  tiles delayed to match, and its leaves have to be balanced more tightly
  before the top's timing can close.
- Placed timing of the top misses the -50 ps aim by 44 ps (`top-place-9`):
  the matrix inputs into the trim SRAM's address, which now run from the
  north edge to the region's logic in the band and back up to the SRAM. Two
  trials that moved the matrix logic back into the channel did worse (-123.0
  and -333.4 ps, `runs/top-place-10.rst`).
- The top's detailed route did not finish in the session: after its first
  pass (37 minutes at 8 threads) it had 42,319 violations, where the
  partition's route had 24,314 and took 78 minutes in all.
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
