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

**Not signed off.** The partition is routed to GDS and has had a full `signoff` run
(`tile-route-1`): it passes the logic, layout, deck and function checks but
misses setup by 15.7 ps, eight slew limits by 10 ps and its IR share. The top
is placed on its strip floorplan but not yet routed with the current RTL, and
its own logic is twice the planned cell count. Open items are listed in
`signoff/pending` and below. Figures come from the tree of commit e79f36f and
the runs named in the table (`runs/table.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hits accepted a cycle, sustained | 8.0 | 8.000 | bench `+test=throughput` |
| clusters out a cycle, saturated | 2.0 | 2.000 | bench `+test=throughput` (seeds 1, 2, 3, 7) |
| partition setup at SS, 1.0 GHz | WNS >= 0 | -15.7 ps (24 endpoints), routed and extracted | `tile-route-1`, sign-off |
| partition hold at FF | >= 0 | +16.4 ps | `tile-route-1` |
| partition slew | Liberty limits | 8 pins at 330 ps against 320 ps | `tile-route-1`, sign-off |
| partition IR share at power-virus load | 0.3% | VDD 0.42%, VSS 0.33% | `tile-route-1`, sign-off |
| partition DRC, LVS | clean | clean (DRC of the flow's deck, no class beyond a stock block's) | `tile-route-1`, sign-off |
| top setup at SS | WNS >= 0 | -368.6 ps placed (worst on the scan ports through the tiles); -973 ps after a clock tree on an earlier placement | `top-place-3`, `top-cts-2` |
| top IR share | 2.1% | not measured | |
| partition cells | about 26,000 (1.5 x 52,000 at most) | 45,121 at 12 slots (55,298 at 16) | `tile-synth-1`, size check |
| top cells of its own | about 12,000 (36,000 at most) | 63,797 logic cells (50,572 before the merge pipelining) | size check; `top-synth` of the current RTL |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 59% tile placed, 52.7% top placed | `tile-place-4`, `top-place-1` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.2% lines, 97.5% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off `mutants` |
| four-state reset | no unknown control output | 0 in 669 cycles | `make check-xprop` |
| scan shift | every chain | four partition chains of 1,932 to 1,935 flops intact | `make check-scan-tile` |

## Open items

- The partition misses setup at SS by 15.7 ps on the slot array's claim path
  and eight slew limits in the close unit. The scripted ECO round on the
  routed database (`flow/tile/eco.tcl`, `make tile-eco`) estimates +2.3 ps
  and no slew miss, but its detailed route did not finish in this session, so
  the ECO is not measured (`runs/tile-eco-1.rst`).
- The partition's static drop is 0.42% on VDD and 0.33% on VSS against its
  0.3% share; the worst points are clock leaf buffers by the front fence. More
  M5 and M6 straps there need a new route.
- The top is placed but not routed, so its timing, IR, DRC, LVS and the
  per-instance IR sum are not measured. Its global route did not converge
  (overflow 652,163 at the first pass, 97% horizontal): the partition's
  abstract blocks M1 to M6 over each tile and M7 runs north-south, so every
  east-west signal must pass in the band below the tiles
  (`runs/top-route-1.rst`). The floorplan needs the column buses kept off the
  tiles, or a horizontal layer left free over them.
- After the clock tree the trim SRAMs' clock arrives 337 ps after the
  reference register at SS, and hold repair stopped at -277 ps
  (`top-cts-2`).
- The top's own logic is 63,797 cells at synthesis against the 36,000 that
  the size check allows. The two-cluster links with eight-entry queues that
  the review called for and the merge nodes' registered order decisions hold
  most of it. An RTL area pass (40,404 to 32,823 cells by Yosys) and area
  mapping in ABC (9% fewer) were tried.
- The partition is 45,121 cells at 12 slots, against the 26,000 estimate, so
  the strip is 4.5:1 and 1016 um wide rather than 5:1.
- Three mutants survive in the all group: the low byte of a slot's window
  compare, a carry term of the close divider and bit 21 of the weighted-sum
  carry.
- The flat timing, skew and per-instance IR scripts have run only on their
  test cases, because the top has no routed layout yet.
- Shift-mode timing of the top relies on sign-off's run; the flow holds
  `test_mode` low.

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
