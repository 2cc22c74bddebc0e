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

![routed top level, top-route-7, supply straps hidden (written by the finish stage of make top-gds)](runs/manor_tp.png)

![top level, placement density at its global route top-groute-15 (make top-picture)](runs/manor_tp_groute.png)

**Not signed off.** The partition is signed off: its full `signoff` run
gives SIGNOFF PASS (`runs/manor_tile_signoff.txt`, figures in
`runs/signoff.csv`), after two scripted ECO rounds on extracted parasitics
and a third that spread the clock leaf buffers over the supply rails
(`runs/tile-spread-1.rst`). The top is routed (`top-route-7`: four passes,
299 violations left) and `make top-gds top-views` writes its GDS and views
from the ECO stage's database, which now only renames the 1,237 clock nets
that bore their buffer's name (`top-eco-5`). With the names mended the
final netlist is read. In the top's third full sign-off run,
`top-signoff-3` (SIGNOFF FAIL on its open items' row for the record
alone, every other miss being listed; lines in
`runs/manor_tp_signoff.txt`, figures in
`runs/signoff.csv`, record in `runs/top-signoff-3.rst`), rtl, equiv,
gate-level simulation of the final netlist, power, parasitics and structure
pass; crossings and IR first ran in the second run, `top-signoff-2`,
which the kernel's out-of-memory kill ended. It
finds setup -451.8 ps at SS and hold -232.6 ps at SS (-163.2 at FF) in the
functional mode, port skew 206.0 ps, clock slew 74.5 ps, 793 slew misses,
IR drop 2.40% on VDD at a queue SRAM against 2.1%, the router's 299
leftovers as 337 router markers (69 shorts), 31 LVS shorts and 37 DRC
markers, the shift-mode reset
constraint fault (-4.1 ns), and one crossing fault in the RTL: the idle
status bit reaches its synchroniser through a decode of a four-bit counter,
which can glitch. Once the pad chains of the tree had their parasitics,
hold got worse: BUFx2 pad buffers that stand 21 to 25 um from the buffers
they drive make the registers behind them late (`runs/top-eco-5.rst`); the
hold misses are the tree stage's to mend. ECOs on the routed layout did not
get through: three port buffers alone sent the detailed route over the whole
layout, and it stopped on a pin of an untouched net (`top-eco-3`); the
repair with a new global route of every net had not cleared its overflow
after 24 extra iterations (`top-eco-4`). Placed WNS is -130.5 ps
(`top-place-11`), against the -50 ps aim. The top's own logic is 70,983
cells against the 36,000 that the size check allows. Open items are listed
in `signoff/pending` and below. The partition's figures come from its
sign-off run on the tree of commit 7486d28; the top's from the runs named in
the table (`runs/table.rst`): `top-place-9` and `top-cts-10` with the
scripts of commit b14561c, `top-place-11`, `top-cts-15` and `top-groute-15`
with those of the branch `trial-cts-balance` (commits f61ea24 and a6600f8,
merged at 2500628), `top-route-7` with the route stage of commit 19b76e6,
`top-signoff-1` and `top-eco-1` with the stages of commit 3c6bd17,
`top-eco-2` with the ECO stage of commit 9870ed9, `top-eco-3` to
`top-eco-5`, `top-signoff-2` and `top-signoff-3` with the stages of commit
56e749b.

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
| top setup at SS | WNS >= 0 | -451.8 ps routed, functional mode (-235.9 at TT, -150.4 at FF); -4.13 ns in shift mode from a constraint fault on `rst_n`; -130.5 ps placed with ideal clocks | `top-signoff-3`, `top-place-11` |
| top hold at FF | >= 0 | -163.2 ps routed (3,932 endpoints; -232.6 ps at SS), inside column 3's region | `top-signoff-3` |
| top global route | no overflow | none after 11 passes | `top-groute-15` |
| top detailed route | no violation | 299 after four passes; in sign-off 337 router markers (69 shorts), 31 LVS shorts, 37 DRC markers on 495 of 2,472 windows, all at the same spots | `top-route-7`, `top-signoff-3` |
| top IR share | 2.1% | VDD 2.40% at a queue SRAM, VSS within (2.36% and 1.28% in the flow's own solver) | `top-signoff-3`, `make top-ir` |
| IR per partition copy | 2.4% | VDD 0.349%, VSS 0.342% (top's drop at the pins plus the partition's own) | `make check-ir-instances` on `top-signoff-2` |
| clock skew through the hierarchy | 100 ps | 362.9 ps at SS, 288.1 at TT, 272.3 at FF | `make check-skew` on `top-signoff-2` |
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

- Crossings: the idle status bit enters `u_ahb`'s synchroniser as a decode
  of `u_config`'s four-bit idle counter (`idle_cycles == 15`), not from a
  register, so the count from 7 to 8 can glitch into the first stage and
  show the core idle for a cycle. The fix, a register on the decode in
  `tp_config`, is an RTL change after the freeze and reruns the flow from
  synthesis; it waits on the branch `fix-idle-register` (commit d062798),
  proved cycle-equal to the frozen `tp_config` by
  `scripts/prove_rtl_change.sh` there, with the bench's 16 runs passing. `bus_trim_write` samples the address decode every cycle and is
  read only with `bus_trim_valid`; sign-off takes such data as the scheme
  other, with a reason.
- The route left 299 violations after its four passes, at the trim SRAMs'
  pins of the regions and beside merge pair 2 (`top-route-7`); sign-off
  finds them as 337 router markers (69 shorts, `top-signoff-3`), 31 LVS
  shorts and 37 DRC markers. An ECO detailed route on this layout works over all of it and
  stopped on DRT-1231 at a pin of an untouched net (`top-eco-3`).
- Clock tree on the routed layout: skew through the hierarchy is 362.9 ps
  at SS. The tree stage's balance pads are BUFx2 chains that the legaliser
  put 21 to 25 um from the buffers they drive, and one leaf of `u_time` is
  driven over 120 um from a clock repeater placed at its driver; both show
  only once routed and extracted, and cost hold (-232.6 ps at SS) and port
  skew (206.0 ps). Hold buffers after routing do not mend it (`top-eco-1`,
  `top-eco-2`, `top-eco-4`), so the next tree run drives each chain's last
  stage from its load and places the repeaters along their wires.
- The ECO on the routed layout with repair has not finished: the
  incremental global route of 27,194 nets did not end in 85 minutes
  (`top-eco-2`), and a new global route of every net had not cleared its
  overflow after 24 extra iterations (`top-eco-4`). The chain's ECO run
  renames nets and edits no cell.
- IR: the top's VDD drop is 2.40% at the queue SRAM `u_queue/u_sram_a`, by
  the die's lower edge, against 2.1%.
- Shift mode: the SDC gives `rst_n` a 3 ns tester budget against `clk`,
  and the 1 ns bound of the clk-to-hclk crossing then holds the same path
  where `rst_n` reaches `u_core_reset_at_fabric` and `u_ahb`, so recovery
  and setup miss by up to 4.1 ns. The fix is in the SDC, whose every edit
  reruns the flow from synthesis.
- Three scan ports (`scan_in[9]`, `scan_out[8]`, `scan_out[9]`) meet logic
  without a buffer, and 793 pins exceed the slew limit at SS; the ECO
  stage's slew repair mends the latter (870 in `top-eco-2`, not routed).
- `make signoff` has not run through from a clean checkout.
- Flat timing across the hierarchy (`make check-flat-timing`, both
  netlists with each copy's SPEF, on `top-signoff-3`'s outputs): setup
  -460.9 ps and hold -232.6 ps at SS in the functional mode, -143.9 and
  -163.1 ps at FF; shift mode -4,118.7 and -142.5 ps at SS. Until this
  session the check read the SDC with ideal clocks, so the matrix inputs
  were timed against the ideal edge (hold -888.0 ps); it now propagates the
  clocks first, as sign-off does, and agrees with sign-off's abstract
  timing within 9.1 ps.
- Placed timing of the top misses the -50 ps aim: -93.6 ps on the last
  placement (`top-place-9`) and -130.5 ps on the current one
  (`top-place-11`), on the matrix inputs into the trim SRAM's address, whose
  last gate stands in the band and drives a wire of about 110 ps back up to
  the SRAM. Two trials that moved the matrix logic back into the channel did
  worse (-123.0 and -333.4 ps, `runs/top-place-10.rst`), and one that moved
  only the address drivers beside the SRAM gave -118.8 ps on those paths and
  -119.9 ps in merge pair 2 (`top-place-12`, `runs/top-place-11.rst`).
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
- The top's ECO stage repeats the bookkeeping of the partition's ECO
  script (cells and pins before the repair, the nets to reroute; listed by
  `duplicates`), which stays unedited so that the signed-off partition's
  stages are not rerun.
- The tree stage's `flow/top/balance.tcl` walks the clock tree twice in
  the same way (`register_arrivals` and `clock_tree_cells`, listed by
  `duplicates`). It is left so, since any edit to the script reruns the tree
  stage and every stage after it; the ECO stage now sources it too.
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
| `make top-eco` | the ECO stage on the routed top: net names, and with its switches the clock balance, repairs, scan port buffers and routing; `make top-gds` finishes from its database |
| `make top-ir` | the flow's own static drop of the top under the bench's virus activity, after a sign-off run (`runs/manor_tp_ir.png`) |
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
