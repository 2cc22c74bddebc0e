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
(`runs/tile-spread-1.rst`). The top is placed with WNS -145.0 ps
(`top-place-7`) and has its clock tree (`top-cts-9`, setup -287.1 ps, hold
-200.1 ps). Its route (`top-route-2`) was still in global routing, at pass
19 of 50, when the session's runs ended, so none of its layout, timing or IR
checks has run. Its own logic is 70,983
cells against the 36,000 that the size check allows. Open items are listed
in `signoff/pending` and below. The partition's figures come from its
sign-off run on the tree of commit 7486d28; the top's from the runs named in
the table (`runs/table.rst`) with the scripts of commit 7486d28.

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
| top setup at SS | WNS >= 0 | -145.0 ps placed (ideal clocks), -287.1 ps after the clock tree; not routed | `top-place-7`, `top-cts-9` |
| top hold at FF | >= 0 | -200.1 ps after the clock tree, hold repair held to 2% of the cells | `top-cts-9` |
| top global route | no overflow | 67,258 after 4 passes on the placement; not converged after 19 passes after the clock tree (stopped) | `top-place-7`, `top-route-2` |
| top IR share | 2.1% | not measured | |
| partition cells | about 26,000 (52,000 in the limits) | 45,121 at 12 slots (55,298 at 16) | `tile-synth-1`, size check |
| top cells of its own | about 12,000 (36,000 at most) | 70,983 logic cells | size check of the current RTL |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 64% tile routed, 53% top placed | sign-off, `top-place-7` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | sign-off `coverage` (top run) |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95% (top), 96.7% and 100% (partition, after two new bench phases) | sign-off `mutants` |
| four-state reset | no unknown control output | 0 in 669 cycles | `make check-xprop` |
| scan shift | every chain | four partition chains of 1,906 to 1,908 flops intact; the top's ten chains not simulated to the end (no result after 95 minutes) | `make check-scan-tile` |

## Open items

- The top is not routed yet. The global route of `top-route-2` ran 19 of
  its 50 rip-up passes in 115 minutes, each slower than the last, and a
  four-pass check on the same database had not finished in 85 minutes, so
  the cells that the tree and the hold repair added (2,208 hold buffers, 447
  of them joined to the region fences beside the SRAMs) are the first
  suspect. Its clock
  tree leaves tiles 0, 1 and 5 to 7
  clocked 110 to 270 ps after their goal, since no earlier tap of the tree
  lies near them, and the worst setup path is the core reset of a column,
  one time-base register that drives about 500 registers through 800 ps of
  buffers (`runs/top-cts-3.rst`). Hold repair stopped at its limit of 2,208
  buffers with -200 ps on the matrix inputs.
- Placed timing of the top misses the -50 ps aim by 95 ps (`top-place-7`):
  the core reset of column 6 into the bus registers and the counter select
  of column 4, which runs from the band to the multiplexer below the SRAM
  and back.
- The top's timing, IR, DRC, LVS and equivalence are not measured, and
  `make signoff` has not been run through. The flat timing, skew and
  per-instance IR scripts have run only on their test cases.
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
  in a catch (`runs/tile-spread-1.rst`), and the partition's views used by
  the top's runs so far are those from before the spread ECO.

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
