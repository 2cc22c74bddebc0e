# Manor-TP

Manor-TP is the hit timing and clustering processor of a pixel
timing-tracker readout ASIC. It takes the hits of a 16,384-pixel matrix read
out as eight regions, corrects each hit time for amplitude walk with a
per-pixel trim, groups adjacent pixels into clusters and sends the clusters
out in time order, two per cycle on a 128-bit stream. It runs at 1.0 GHz in
ASAP7. The top level, `manor_tp`, holds ten SRAM macros (eight trim
memories, two output queue memories) and eight copies of one hardened
partition, `manor_tile`, which clusters the hits of one region.

![routed partition on the mended RTL, tile-route-4 (signed off, commit b843175 with the finish of the next commit)](runs/manor_tile.png)

![routed top level, top-route-9 with the names of top-eco-8, supply straps hidden (written by the finish stage of make top-gds, branch nohold-route)](runs/manor_tp.png)

![top level, placement density at its global route top-groute-15 (make top-picture)](runs/manor_tp_groute.png)

**The partition is signed off on the mended RTL; the top is not signed off.**
Five mends of behaviour (listed below, commits 1c1ccec, 04709d0 and d5e8cc8)
came after the top's last layouts, so every top layout and sign-off run
below is of the RTL before them and holds for it alone. The last top
layouts that finished are `top-route-9` with `top-signoff-5` (branch commit
c24aff1).

The partition was rebuilt from synthesis on the mended RTL with a shorter
chain: the clock leaf buffers are spread on the placed tree before the route
(`tile-spread-3`, 21 buffers moved), and the route's setup repair aims at
+20 ps on global route parasitics, since extraction had read `tile-route-3`'s
worst path 16.6 ps worse than its global route. The route, `tile-route-4`
(12 threads, 2 h 37 min), was clean after seven passes and met setup
(+3.07 ps) and hold (+12.81 ps) on the flow's extraction, so the finish reads
it directly and no repair round ran (`runs/tile-route-4.rst`). Its sign-off
run, `tile-signoff-1`, is quoted in `runs/manor_tile_signoff.txt`:
SIGNOFF PASS, every check passed or had nothing to judge (31 min at 11 cores), setup +3.07 ps at SS and hold +12.81 ps at FF. The former chain, with the spread and repair rounds routed on
the routed layout by `flow/common/eco_route.tcl`, ran at commit 54f8d61
(`tile-spread-2`, `tile-eco-5`) and stays in the tree (`SPREAD_ROUTED=1`,
`make tile-eco`).

The top of the mended RTL has not been laid out. Its
scan-stitched netlist passes sign-off's crossings check, which is the check
of the fabric slave's reset mend (`top-crossings-1`). Its placement on the
partition's signed-off views, `top-place-18`, reads -206.6 ps (TNS
-71.1 ns) with ideal clocks, bound by the matrix inputs into column 0's trim
SRAM, then `cfg_flush` into the queue SRAM (-111.9 ps). Its tree stage,
`top-cts-28` (a trial at 12 threads), reads -321.6 ps (TNS -253.2 ns), again
from `mx_hit[6]`, and hold -30.2 ps after 2,649 hold buffers stopped at the
2% limit. The earlier trials
on `tile-route-3`'s views read -193.0 ps placed (`top-place-17`) and
-258.4 ps after the tree, hold -44.0 ps (`top-cts-27`).

The top's latest full sign-off run, `top-signoff-5` (SIGNOFF FAIL, 2 h
48 min at 6 cores; `runs/top-signoff-5.rst`, lines in
`runs/manor_tp_signoff.txt`, figures in `runs/signoff.csv`), read the layout
of `top-route-9`: the merge node netlist, the 2.0 um M8 straps and the
clock gates on the register tree (`top-place-14`, `top-cts-23`,
`top-groute-25`, then the hold stage without its batch, `top-hold-2`, and
the detailed route; branch `nohold-route`, commit c24aff1, whose stages are
main's of 29aa5a0 with the batch left out). It ran from a work tree outside
the project folder, so its lock check had nothing to compare. 19 checks
pass; against `top-signoff-4` (layout of `top-route-8`) setup at SS is
-256.4 ps for -573.1 ps, hold at FF -119.8 ps for -292.2 ps, port skew now
passes, clock slew is 124.5 ps for 280.1 ps, the router's markers are 11
for 343, DRC 2 markers for 64, and LVS is clean; 1,065 pins miss the slew
limit at SS, and the grid and drop checks stopped on 2,484 supply pins that
the global-route stage's pads had left on no net (connected by the hold and
route stages from commit 4e11f42 on).

The last chain on the RTL before the mends (`top-cts-25`, `top-groute-26`,
`top-hold-3`; stages of commits bba247b and 4e11f42) took in three fixes
found by reading `top-groute-25`'s paths. The trim SRAMs' clock buffers had
been set on their pins, inside the macros, and the fence clearing threw them
140 to 172 um away, which clocked the SRAMs late at the fast corner (the
worst hold misses, -94 ps); they now stand 1.2 to 5.4 um from their pins.
The top's scan chains, stitched by location before the tree, are stitched
again after it by clock group, which took the scan inputs failing hold at
the fast corner from 3,641 to 510 on the same database. The hold stage's
batch now uses the kit's hold cells (HB1 to HB4) on the hold path's own
branch, each cell joining the fence it stands in: 4,154 cells for 3,355
endpoints where `top-hold-1` placed 15,818 buffers, legalisation within
8.9 um, HPWL unchanged. At its global route the chain reads hold -128.0 ps
(TNS -21.4 ns) against -94.7 ps (-63.1 ns) in `top-groute-25`, but setup
-338.1 ps (TNS -314.4 ns) against -245.0 ps (-123.0 ns): the worst paths run
from `u_time`'s reset registers into clock gate enables, whose clock pins
stand 104 to 253 ps ahead of their registers (`runs/top-groute-26.rst`).
Its detailed route, `top-route-10`, never ended, and its databases are
gone. Every global route of the whole layout also routes the clock again, and a
fresh route of the hold stage's saved database read hold -183.0 ps, so a
batch judged on one route is partly undone by the next
(`runs/top-hold-3.rst`).

ECOs on the routed layout still stop on a pin without an access point
(DRT-1231, `top-eco-3` and `top-eco-6`). Placed WNS is -117.3 ps
(`top-place-14`) against the -50 ps aim, bound by the matrix inputs into the
trim SRAMs. Open items are listed in `signoff/pending` and below.

The partition's figures come from `tile-signoff-1` on the layout of
`tile-route-4` (stages of commit b843175, finish and views of the commit
that records the run), and where a row says so from its signed-off layout of
the RTL before the mends (tree of commit 7486d28); the top's from the runs named in the table (`runs/table.rst`):
`top-synth-2` to `top-eco-7` and `top-signoff-4` with the stages of commit
fcca77f (placement with those of 5e3a18b, the same scripts for that stage),
the trials `top-cts-16`, `top-cts-17` and `top-eco-6` with the scripts of
05ea2d3, `top-route-7`, `top-eco-5` and `top-signoff-3` as their records
state; the trials `top-cts-19` to `top-groute-18` with the stages of
2ebb840 and e914276, `top-cts-21` with those of 00cd44a, and `top-groute-19`
to `top-groute-21` with those of e914276 and 1f8919b, on the netlist of
`top-synth-2` or, for `top-synth-3` to `top-groute-20`, on that of the merge
node restructure (branch commit 09885ea, merged at 1eb05bc); `top-groute-22`
with the stage of b1cc122 and the setup repair's bound of 0e6716e,
`top-groute-23` with that of 0e6716e, `top-cts-23` with those of b9ef6f8,
`top-cts-24` and `top-groute-24` with those of 809326d, `top-groute-25` with
those of 7ea3f60, `top-hold-1` with that of ae6c2d5, `top-hold-2`,
`top-route-9`, `top-eco-8` and `top-signoff-5` with those of branch commit
c24aff1, `top-cts-25` and `top-groute-26` with those of bba247b,
`top-hold-3` with those of 4e11f42, `tile-cts-3`, `tile-route-3`, `top-place-15`
and `top-cts-26` with those of d4f7e0a, `top-place-16` with that of d254a37,
and the drop trials
`top-ir-1` on `top-route-8`'s layout outside the repository's scripts, as
their record states.

RTL freeze is declared at commit 969aca9, whose change registered the
configuration bus and the trim read-back in every column (design review C8
and C9), both called for by placed timing of the top (`top-place-6`). Two
changes after it keep every output cycle for cycle and are proved equal to
the frozen text by `make check-rtl-change`:

- the idle status bit of `tp_config` became a register (commit d062798,
  merged at eda9057), since sign-off's crossing check found the counter's
  decode entering the fabric's synchroniser (`top-signoff-2`);
- the merge node `tp_merge_node` registers every compare of a link's head
  candidates in a new module, `tp_merge_compare`, and picks the order after
  the edge (merged at 1eb05bc), since sign-off's setup report put merge pair
  2's node paths next after the reset wire (-431.7 ps at SS in
  `top-signoff-4`).

The proof reads both texts with a latch model of the kit's clock gate and
moves every register behind a gate onto the ungated clock, loading only when
the gate's enable (`ENA` or `SE`) is high, so the enables of both sides take
part in the induction (20 cycles). Both changes are proved as they stood at
commit 471d7c4, since the mends below change `tp_config` on purpose:
`tp_config` in 571 points, the merge node at both of its sizes in the merge
tree (5,348 points at DEPTH 8, 4,436 at DEPTH 6, with `tp_merge_compare`).
In `make check-selftest` the proof refuses three wrong copies of that text:
`tp_config` setting idle a cycle early, `tp_config` with its seven
configuration register gates always enabled, and the merge node with one
compare's operands swapped.

Five later changes alter behaviour where the frozen text broke the
specification, each shown by a bench run that fails on the text before it
and passes after it (commits 1c1ccec, 04709d0 and d5e8cc8):

- the tile's time-out scan runs on `time_now` less the hit queue's present
  wait, and its release test and watermark on a time lagging by the largest
  wait of the last two spans, so no slot closes while a hit that may join it
  is undecided (`+test=queue_wait`);
- a new slot may take the last free reorder entry, counting the reservation
  registers that trail the cluster unit, so the queue takes `SLOTS` + 16
  clusters (`+test=reorder_room`);
- reorder entries carry a sticky aged mark, the tiles cap their watermark
  while slots are refused, and the stall guard judges the tree watermark's lag
  and holds new slots until every cluster from before the refusal has passed,
  so held clusters are compared by their true age however long `cl_ready`
  stays low (`make check-long-stall`, 660,000 cycles, outside the sign-off
  bench, whose runs gate simulation and mutants repeat);
- the fabric slave reads the core reset only through its hclk synchroniser
  and clears its request on every way out of the core states; the core holds
  its last answer over its reset (`+test=reset_pending` and the reset
  sweeps). Zero-delay simulation cannot show the skew race that the old
  slave had, so `reset_pending` passes on the old text too; the crossing
  check of sign-off is the check of the race, and on the mended top's
  scan-stitched netlist it passes 9 of 9 items (`runs/top-crossings-1.txt`,
  a crossings-only run with the database pointed at that netlist);
- that synchroniser has no reset, so its copies of the core's state follow
  the core through a fabric reset and a `STATUS` read at the edge where the
  fabric reset ends reads 0x2 when idle and 0x6 during MBIST, where the
  cleared copies gave 0x1 (`+test=reset_fabric`, whose master now offers its
  first transfer at that edge rather than one edge later).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hits accepted a cycle, sustained | 8.0 | 8.000 | bench `+test=throughput` |
| clusters out a cycle, saturated | 2.0 | 2.000 | bench `+test=throughput` (seeds 1, 2, 3, 7) |
| partition setup at SS, 1.0 GHz | WNS >= 0 | +3.07 ps, routed and extracted | sign-off, `tile-signoff-1` |
| partition hold at FF | >= 0 | +12.81 ps | sign-off, `tile-signoff-1` |
| partition slew | Liberty limits | met | sign-off |
| partition IR share at power-virus load | 0.3% | VDD 0.22%, VSS 0.23% | sign-off, `tile-signoff-1` |
| partition DRC, LVS, equivalence | clean | clean (DRC on 36 of 135 windows, 15 rules that stock blocks break too not judged) | sign-off, `tile-signoff-1` |
| top setup at SS | WNS >= 0 | -256.4 ps routed, functional mode (-146.9 at TT, -91.7 at FF); shift mode met; -117.3 ps placed with ideal clocks; -338.1 ps at the global route of the last chain; mended RTL: -206.2 ps placed, -337.8 ps after the tree | `top-signoff-5`, `top-place-14`, `top-hold-3`, `top-place-15`, `top-cts-26` |
| top hold at FF | >= 0 | -119.8 ps routed (4,793 endpoints, -65.1 ns; -83.6 ps at SS), scan links in merge pair 0's node; -128.0 ps (TNS -21.4 ns) at the global route of the last chain; mended RTL: -24.5 ps after the tree (`top-cts-26`) | `top-signoff-5`, `top-hold-3` |
| top global route | no overflow | none after 12 and 11 extra passes | `top-groute-26`, `top-hold-3` |
| top detailed route | no violation | 11 after seven passes; in sign-off 11 router markers, LVS clean, 2 DRC markers on 495 of 2,472 windows, at one trim SRAM's pins | `top-route-9`, `top-signoff-5` |
| top IR share | 2.1% | not measured on the current layout (supply pins on no net); VDD 2.40% at a queue SRAM on the grid before the 2.0 um M8 straps | `top-signoff-5`, `top-signoff-4` |
| IR per partition copy | 2.4% | VDD 0.349%, VSS 0.343% (top's drop at the pins plus the partition's own) | `make check-ir-instances` on `top-signoff-4` |
| clock skew through the hierarchy | 100 ps | 368.7 ps at SS, 369.9 at TT, 355.8 at FF (hclk 25.5 to 28.1 ps) | `make check-skew` on `top-signoff-4` |
| partition cells | about 26,000 (52,000 in the limits) | 46,593 at 12 slots (55,298 at 16 before the mends) | `tile-synth-7`, size check of `tile-signoff-1` |
| top cells of its own | about 12,000 (36,000 at most) | 88,758 cells, buffers and ties aside (71,146 before the merge node change) | size check, `top-signoff-5` |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 62% tile routed (`tile-route-4`), 53% top placed and routed, 54% after the hold stage (RTL before the mends) | `tile-route-4`, `top-place-14`, `top-route-9`, `top-hold-3` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | sign-off `coverage` (top run) |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95% (top, `top-signoff-5`), 96.7% and 100% (partition, after two new bench phases) | sign-off `mutants` |
| synchronisers behind wrappers | every synchroniser an instance of `sync_2ff`, `sync_2ff_noreset` or `reset_sync` | 38 registers reached by synchroniser and reset crossings, all inside 20 wrapper instances (crossings table of `top-crossings-2`, scan-stitched netlist of f3dc055); the table of the inline synchroniser's names (`tests/cases/crossings_inline_sync.tsv`) fails | `make check-sync-wrappers` |
| four-state reset | no unknown control output | 0 in 669 cycles | `make check-xprop` |
| scan shift | every chain | four partition chains of 1,967 to 1,968 flops (`tile-route-4`) and the top's ten chains (8 of 7,630, 13,477 and 92 flops, RTL before the mends) shift intact in Verilator, from two random start states | `make check-scan`, `top-place-9` |

## Open items

- Top on the mended RTL: placed and given a tree only (`top-place-18` on
  the partition's signed-off views, -206.6 ps with ideal clocks; `top-cts-28`,
  -321.6 ps, hold -30.2 ps), so neither its layout nor its sign-off
  exists for the current RTL. Its tree, global route, hold stage and detailed
  route take longer than a working session (the route alone runs on 14
  threads for hours), and the timing classes found in the trials stand:
  merge pop fan-out into the entry registers, matrix inputs into the trim
  SRAMs and hit registers, `cfg_flush` into the queue, and the merge root
  into clock gate enables. The crossings check ran on the scan-stitched
  netlist rather than the final one (`top-crossings-1`); the final netlist
  adds the placement and tree buffers. Of the top's flush delay path, a fence
  for the registers alone made it worse (`top-place-16`, -351.1 ps), since
  their fan-out stayed at the west end.
- Timing of the top (`top-signoff-5`, layout of `top-route-9`): setup
  -256.4 ps at SS in the functional mode (2,031 endpoints, -141 ns), from
  merge root's head register into an entry's clock gate enable; -146.9 ps at
  TT and -91.7 ps at FF from `mx_hit[32]` into column 0's hit register;
  `mx_ack[5]` -57.6 ps at SS; hold -83.6 ps at SS and -119.8 ps at FF (4,793
  endpoints), scan links inside merge pair 0's node; in shift mode setup is
  met, and removal misses by 108.9 ps at SS from `rst_n` into the core reset
  synchroniser. The last chain on that RTL read setup -338.1 ps and hold -128.0 ps
  at its global route (`top-hold-3`). Its worst setup paths run from
  `u_time`'s reset registers, across the die, into clock gate enables: every
  gate's clock pin stands 104 to 253 ps ahead of its registers, behind the
  subtree that the tree builder grew under it (72 of the 162 gates read
  enable slack below -100 ps), and the reset registers sit in `u_time`
  rather than by their loads (`runs/top-groute-26.rst`). Placed WNS is
  -117.3 ps (`top-place-14`), bound by the matrix inputs into the trim
  SRAMs, against the -50 ps aim.
- Clock tree: clock slew 124.5 ps at TT against 60 at 239 pins
  (`top-signoff-5`; 280.1 ps in `top-signoff-4`); port skew passes. Each
  global route of the whole layout routes the clock nets again, and the
  registers' arrivals move with it: a fresh global route of `top-hold-3`'s
  saved database read hold -183.0 ps where the stage's own read -128.0 ps
  (`runs/top-hold-3.rst`). The balance's pad buffers and the resizer's repair
  buffers are made in no fence group, so the legaliser moves those that stand
  inside a fence off its rows, after the balance has measured them: one pad
  in a hundred ends more than 25.9 um from its load, one 111.3 um
  (`runs/top-cts-25.rst`). Not changed yet.
- Hold: the hold stage's batch now places the kit's hold cells on the hold
  path's own branch and joins each to its fence (`top-hold-3`: 4,154 cells
  for 3,355 endpoints, legalisation within 8.9 um); what a batch gains is
  partly undone by the next global route (above). `top-route-10`, the
  detailed route of that layout, never ended.
- Routing: 11 router markers in sign-off, at column 0's trim SRAM pins and
  one at tile 4's edge; 2 DRC markers (M4.S.1) at the same SRAM pins; LVS
  clean (`top-signoff-5`). An ECO detailed route on a routed top works over
  the whole layout and stops on DRT-1231 at a pin of an untouched net
  (`top-eco-3`, `top-eco-6`); the chain's ECO run renames nets and edits no
  cell.
- Grid and IR: 2,484 supply pins of the global-route stage's pads were on no
  net in `top-signoff-5` (global_connect skips dont-touch cells), which
  failed the grid check and stopped the drop analysis; the hold and route
  stages now connect them. On `top-signoff-4`'s layout, before the 2.0 um M8
  straps, the VDD drop was 2.40% at the queue SRAM `u_queue/u_sram_a`
  against 2.1%; the project's drop analysis of that layout with the straps'
  copper read 1.94% (`runs/top-ir-1.rst`).
- Crossings: the idle status bit now leaves `tp_config` from a register. `top-signoff-4` still read the configuration's old entry for it (`u_config.idle_cycles`); with the entry naming `u_config.idle`, a crossings-only sign-off run on the same layout passes every item (`runs/top-signoff-4.rst`), and the open item is gone.
- Shift mode: the crossing bound now starts at the registers, so `rst_n`
  keeps its 3 ns tester budget (flat check on `top-signoff-3`'s outputs:
  setup +178.7 ps at SS, from -4,118.7 ps). `top-signoff-4` meets setup in shift mode at every corner.
- Electrical: 1,065 pins exceed the slew limit at SS (worst 571.3 ps, on a
  reset wire from `u_time`), 176 at TT, 172 at FF (`top-signoff-5`).
- `make signoff` has not run through from a clean checkout.
- Project checks on `top-signoff-4`'s outputs (layout of `top-route-8`):
  flat timing reads setup -599.1 ps and hold -284.8 ps at SS in the
  functional mode, -165.4 and -292.2 ps at FF, and in shift mode setup
  +161.2 ps and hold -131.5 ps at SS; the shift-mode hold differs from
  sign-off's -284.8 ps by 153.3 ps, which is not yet traced. Skew through the
  hierarchy is 368.7 ps at SS; per-instance IR passes (VDD 0.349%). They have
  not been run on `top-signoff-5`'s outputs.
- Placed timing of the top misses the -50 ps aim: -117.3 ps on the current
  placement (`top-place-14`), -107.7 ps on the one before (`top-place-13`).
  Trials that moved the matrix logic into the channel or the trim SRAM's
  address drivers beside its pins did no better (`runs/top-place-10.rst`,
  `runs/top-place-11.rst`).
- The top's own logic is 88,758 cells against 36,000 (`top-signoff-5`; 71,146 before the merge node change). The merge tree holds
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
  a run longer than any in the sign-off bench; `make check-long-stall` now
  sends hits while that bit is set and fails with the mutant (10 errors) and
  passes without it, outside sign-off. The top's draw left two, both shown
  out of reach of the ports (Verification, section Not checked); the same two
  survived in `top-signoff-5` and in the top's coverage and mutant run on the
  mended RTL (PASS, 96.7% and 95%).
- The sign-off bench's twelve runs take 52 to 57 s (bench-only sign-off runs of
  the current tree) against the 40 s that sign-off
  asks for, so gate simulation and mutants run slowly.
- The top's ECO stage repeats the bookkeeping of the partition's ECO
  script (cells and pins before the repair, the nets to reroute; listed by
  `duplicates`), which stays unedited so that the signed-off partition's
  stages are not rerun.
- The tree stage's `flow/top/balance.tcl` walks the clock tree twice in
  the same way (`register_arrivals` and `clock_tree_cells`, listed by
  `duplicates`). It is left so, since any edit to the script reruns the tree
  stage and every stage after it; the ECO stage now sources it too. For the
  same reason its new procedures repeat the creation of a clock buffer and
  its net in two places (`pad_chain` and `pad_registers`; the gates' buffers
  in `hang_gates_on_register_tree` and the SRAMs' in `cts.tcl`), also listed
  by `duplicates`.
- The tree stage's new scan restitching (`flow/common/scan_order.tcl`) snakes
  its clock groups through 10 um columns with the same lines as the global
  placement stage's `snake`, which orders single flops (listed by
  `duplicates`); a shared procedure would change the global placement
  stage's inputs and rerun every stage of the top.
- `flow/common/eco_route.tcl` repeats the session set-up of `spread.tcl`
  and the timing report lines of the route, tree and finish stages (listed
  by `duplicates`); moving them into a shared file would rerun those stages.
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
| `make checks` | the project's own checks (four-state reset, SLVT share, scan shift, skew, flat timing, per-instance IR, clock slew, the proofs of the RTL changes after the freeze) |
| `make model` | the Murphi model of the merge protocol (outside CI) |

`.ci/run` calls `make ci`. It last ran in a clean clone of commit 5656ef5
(3 threads, 63 min) and passed.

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
