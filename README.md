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

**Not signed off.** The partition is routed, repaired in two scripted ECO
rounds on extracted parasitics and streamed to GDS. Its full `signoff` run
passes every check but its IR share (VDD 0.42%, VSS 0.33% against 0.3%).
The top is synthesized and placed on its strip floorplan, but not yet
routed, so none of its layout, timing or IR checks
has run. Its own logic is 65,092 cells against the 36,000 that the size
check allows. Open items are listed in `signoff/pending` and below. The
partition's figures come from its sign-off run on the tree of commit 888fb13
(`runs/signoff.csv`), the top's from the runs named in the table
(`runs/table.rst`) with the scripts of commit 80f830a.

RTL freeze is not declared. The last RTL changes registered the counter
chain in every column and kept the time base registers per column (design
review C6 and C7), both called for by placed timing of the top, and placed
timing now calls for the same on the configuration bus (`top-place-6`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hits accepted a cycle, sustained | 8.0 | 8.000 | bench `+test=throughput` |
| clusters out a cycle, saturated | 2.0 | 2.000 | bench `+test=throughput` (seeds 1, 2, 3, 7) |
| partition setup at SS, 1.0 GHz | WNS >= 0 | +8.1 ps, routed and extracted | `tile-eco-3`, sign-off |
| partition hold at FF | >= 0 | +15.7 ps | `tile-eco-3`, sign-off |
| partition slew | Liberty limits | met | `tile-eco-3`, sign-off |
| partition IR share at power-virus load | 0.3% | VDD 0.42%, VSS 0.33% | `tile-eco-3`, sign-off |
| partition DRC, LVS, equivalence | clean | clean | `tile-eco-3`, sign-off |
| top setup at SS | WNS >= 0 | -550.8 ps placed (ideal clocks, flow mode), worst on the configuration bus; not routed | `top-place-6` |
| top global route | no overflow | 0 after 13 passes on the previous placement | `top-place-5` |
| top IR share | 2.1% | not measured | |
| partition cells | about 26,000 (52,000 in the limits) | 45,121 at 12 slots (55,298 at 16) | `tile-synth-1`, size check |
| top cells of its own | about 12,000 (36,000 at most) | 65,092 logic cells | size check of the current RTL |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 65% tile routed, 53% top placed | sign-off, `top-place-6` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.2% lines, 97.6% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 87% and 80% (partition run) | sign-off `mutants` |
| four-state reset | no unknown control output | 0 in 669 cycles | `make check-xprop` |
| scan shift | every chain | four partition chains of 1,932 to 1,935 flops intact | `make check-scan-tile` |

## Open items

- The partition's static drop is 0.42% on VDD and 0.33% on VSS against its
  0.3% share. The worst points are clock leaf buffers at the west edge by
  the front fence (x = 4.6 um), the farthest from the M5 straps; more straps
  there need a new route of the partition.
- Placed timing of the top misses by 550.8 ps (TNS -420 ns, `top-place-6`).
  The worst paths run from the configuration bus register of column 0 into
  the `cfg_*` pins of tiles 2 and 3, because the bus is registered once in
  each half of the strip and reaches three columns as wires, then the trim
  read-back strobes (-414 ps). A register stage in every column, kept in
  step with the update and trim pulses, is the RTL change this calls for.
- The top is placed but not routed, so its timing, clock tree, IR, DRC, LVS,
  equivalence and the per-instance IR sum are not measured, and `make
  signoff` has not been run through. Its global route converged once each
  region's logic was held below its SRAM in an exclusive fence
  (`top-place-5`), but on the current placement (`top-place-6`, with the
  chain registers in the band) it had not converged after 18 passes
  (`runs/top-place-4.rst`).
  The clock tree now takes the trim SRAMs' clock from a tree point ahead of
  the register mean, which is not yet measured.
- The top's own logic is 65,092 cells against 36,000. The merge tree holds
  about 50,000: seven nodes with two inputs whose queues of 152-bit clusters
  need 8,500 to 17,000 flops before any logic, against the 3,000 cells that
  the plan gives the whole merge. An RTL area pass and area mapping in ABC
  were tried.
- The partition is 45,121 cells at 12 slots, against the 26,000 estimate, so
  the strip is 4.4:1 and 1016 um wide rather than 5:1.
- The partition's last sign-off run left five survivors in its mutant
  draw, and two more in the reorder queue. New bench phases catch four of the
  five on hand-mutated copies, but no mutant run has been made with them.
  Three faults are shown out of reach of the ports (`doc/verification.rst`):
  two in the cluster unit and bit 21 of the tile's time register, which no
  run lasts long enough to set.
- The flat timing, skew and per-instance IR scripts have run only on their
  test cases, because the top has no routed layout yet.
- The partition's ECO round 1 was not rerun after its script took variables
  (`runs/tile-eco-3.rst`); a clean `make` runs both rounds.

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
