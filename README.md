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
(`runs/tile-spread-1.rst`). The top's global route converges (no overflow
after 15 passes) and its placed WNS is -93.6 ps (`top-place-9`). Its route
(`top-route-4`, on the clock tree of `top-cts-10`) was stopped in detailed
routing after 27 passes and 4 h 45 min: 42,374 violations after the first
pass, 173 after the twenty-fifth, then 905 and 603 as the router changed its
rip-up mode, all in one spot of about 20 by 20 um among the output queue's
MBIST engines (`runs/top-route-4.rst`). The top has no routed database, GDS
or sign-off run yet; the route stage now stops detailed routing after 20
passes. The clock tree of
`top-cts-10` misses hold by 241 ps: a trial tree with trunks of its own to
the tiles, the register tree balanced by delay chains, and every tree cell
held through the repairs (`top-cts-13`) halves that miss to -100.5 ps and
takes TNS from -441 to -130 ns, and is the tree for the next route
(`runs/top-cts-11.rst`). The `test_mode` port was found unbuffered, with
11.1 ns of slew, which cost every reset synchroniser path about 230 ps in
the flow's timing; the ECO stage now builds repeaters for it. The top's own
logic is 70,983 cells against the 36,000 that the size check allows. Open items
are listed in `signoff/pending` and below. The partition's figures come from
its sign-off run on the tree of commit 7486d28; the top's from the runs
named in the table (`runs/table.rst`): `top-place-9` and `top-cts-10` with
the scripts of commit b14561c, `top-route-4` with the route stages of commit
65740db (detailed routing since bounded to 20 passes), and the tree trials `top-cts-11` to `top-cts-13` with the branch
`trial-cts-balance` (commits 8fa38f4, 2f05c7e and 0ffa8e9).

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
| top setup at SS | WNS >= 0 | -93.6 ps placed (ideal clocks), -248.2 ps after the clock tree, -223.1 ps with the trial tree | `top-place-9`, `top-cts-10`, `top-cts-13` |
| top hold at FF | >= 0 | -241.1 ps after the clock tree (worse of the two corners), -100.5 ps with the trial tree, hold repair held to 2% of the cells | `top-cts-10`, `top-cts-13` |
| top global route | no overflow | none after 12 passes on the placement, none after 15 passes after the clock tree | `top-place-9`, `top-route-3` |
| top detailed route | no violation | 42,374 after the first pass, 173 after the twenty-fifth, 603 after the twenty-seventh; stopped, not converging | `top-route-4` |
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

- The top's clock tree is the main open item. In `top-cts-10` the registers
  sit at 644 ps on average, the tiles' clock pins are 42 to 319 ps off the
  282 ps they need, and registers range from about 500 to 825 ps, so hold
  misses by 241 ps. The far tiles cannot be clocked earlier than about 435 ps
  at SS from the clock port at the centre of the south edge. The trial tree
  `top-cts-13` gives each tile a trunk of its own, delays every early subtree
  of the register tree towards the latest tile or the registers' 95th
  percentile (registers then at 796 to 942 ps, median 877, tiles' flops at
  843 to 895 ps), and holds every tree cell through the repairs, since the
  setup repair had swapped tree buffers to LVT and undone the balance. Hold
  then misses by 100.5 ps (inside one region, hold buffers at their 2% cap)
  and setup by 223.1 ps (the matrix inputs). It is not yet on the main
  branch: the route of this session was already running on `top-cts-10`,
  and its own global route ended with an overflow of 83 after 50 passes,
  all of it in the spot at the queue SRAMs where `top-route-4` stalled, so
  the placement has to make room there first (`runs/top-cts-11.rst`).
- The top's ECO stage (`make top-eco`) is written but not in the chain to
  the finish: a dry run on the global route's parasitics spent its cap of
  10% in hold buffers (11,693) and left hold at -250 ps with 25,252 nets to
  reroute, since the tree's imbalance is what misses hold. It repeats the
  bookkeeping of the partition's ECO script, which stays unedited so that the
  signed-off partition's stages are not rerun.
- Placed timing of the top misses the -50 ps aim by 44 ps (`top-place-9`):
  the matrix inputs into the trim SRAM's address, which now run from the
  north edge to the region's logic in the band and back up to the SRAM. Two
  trials that moved the matrix logic back into the channel did worse (-123.0
  and -333.4 ps, `runs/top-place-10.rst`).
- The top's detailed route (`top-route-4`) worked its later passes on one
  spot of about 20 by 20 um among the output queue's MBIST engines (x 500 to
  520 um, y 20 to 40 um), where all the remaining violations lay (mostly M2
  end-of-line keep-out, shorts and spacing), mostly on one thread, 3.5 to 22
  minutes a pass (`runs/top-route-4.rst`). The spot is the 9.7 um channel
  between the two queue SRAMs, which takes the second SRAM's pins, and the
  strip west of the first, where about 311 um2 of queue, merge-root and
  MBIST cells stand in about 400 um2 of free area; it needs a lower density
  at the next placement.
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
