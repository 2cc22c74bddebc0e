# Manor-TP

Manor-TP is the hit timing and clustering processor of a pixel
timing-tracker readout ASIC. It takes the hits of a 16,384-pixel matrix read
out as eight regions, corrects each hit time for amplitude walk with a
per-pixel trim, groups adjacent pixels into clusters and sends the clusters
out in time order, two per cycle on a 128-bit stream. It runs at 1.0 GHz in
ASAP7. The top level, `manor_tp`, holds ten SRAM macros (eight trim
memories, two output queue memories) and eight copies of one hardened
partition, `manor_tile`, which clusters the hits of one region.

![routed partition, tile-route-4 (signed off; tile-route-5 rebuilt the same layout)](runs/manor_tile.png)

![routed top level of the RTL before the mends, top-route-9 with the names of top-eco-8, supply straps hidden (branch nohold-route)](runs/manor_tp.png)

![current top at global route, placement density of top-groute-29 (make top-picture)](runs/manor_tp_groute.png)

## Status

**The partition is signed off on the current RTL. The top is not laid out
on it and is not signed off.**

- Partition: `tile-route-4` (stages of commit b843175, finish of 5ffc9ff)
  routed clean and met setup (+3.07 ps at SS) and hold (+12.81 ps at FF) on
  extraction; its sign-off run `tile-signoff-1` is SIGNOFF PASS
  (`runs/manor_tile_signoff.txt`). Its inputs have not changed since. Each
  new machine rebuilds it from synthesis at the same thread counts, and the
  rebuilds `tile-route-5` and `tile-route-6` gave the same figures to the
  picosecond; `tile-signoff-2` and `tile-signoff-3` on them are SIGNOFF PASS
  as well (`runs/tile-signoff-2.txt`, `runs/tile-signoff-3.txt`).
- Top: the current RTL (commit f3dc055 on) runs on the partition's early
  views (its tree and spread stage) up to the detailed route, so that it no
  longer waits for the partition's route; the ECO stage, the finish and the
  top's own views take the routed partition's views, whose abstract equals
  the early one. On those views it was placed (`top-place-22`: -129.4 ps with
  ideal clocks), given a tree (`top-cts-30`: setup -195.0 ps, hold -177.0 ps
  with the hold buffers stopped at the 2% limit) and globally routed without
  overflow (`top-groute-29`: setup -230.9 ps, hold -229.6 ps at FF, both on
  the global route's parasitics after its repairs), and its hold stage ran
  (`top-hold-4`: setup -325.3 ps, hold -252.8 ps at FF on a new global route;
  `runs/top-place-22.rst`). Its detailed route (`top-route-10`) was stopped
  halfway through its first pass so that the session could end between runs, and
  sign-off has not run, so no routed layout of the current top exists. The last top
  layouts that finished are `top-route-9` with `top-signoff-5` (branch commit
  c24aff1), of the RTL before the mends below: SIGNOFF FAIL, setup -256.4 ps
  at SS, hold -119.8 ps at FF (`runs/top-signoff-5.rst`).
- Crossings: sign-off's crossings check passes 9 of 9 items on the current
  top's scan-stitched netlist (`top-crossings-2`); the final netlist, which
  adds placement and tree buffers, does not exist yet.
- Bench: `lone_flush` holds one single cluster in the queue for its flush
  (`cfg_flush` = 600) and requires `STATUS` to read not idle and a write of
  `FLUSH` to end with ERROR all the while. On commit a4afaee's bench and
  f3dc055's RTL, sign-off's lock, design, bench, coverage and mutants pass
  (`top-rtl-2`: bench 16 of 16, coverage 99.4% and 98.3%, mutants 96.7% and
  95%). `make check-bench-faults` requires the sign-off run that holds
  `lone_flush` to fail on each one-line fault of
  `tests/cases/bench_faults.tsv`: it fails on the one fault there, the
  queue's `empty` with `||` for `&&` (`top-faults-1`, Verification, section
  Faults the bench must catch).
- The test command (`.ci/run`, `make ci`) passed in a clean clone of commit
  2ecbf61 with an empty HOME (8 threads, 40 min), `check-bench-faults`
  among its steps. It has not run in a clean clone since `check-held-cells`
  joined it (commit edeacf9); that check and `make check-selftest` passed in
  the work tree.

Every figure below names its run; `runs/table.rst` gives each run's stage
and figures, and `runs/*.rst` the longer records.

### Where the figures come from

The partition's figures come from `tile-signoff-1` on the layout of
`tile-route-4` (stages of commit b843175, finish and views of 5ffc9ff),
`tile-signoff-2` on its rebuild `tile-route-5` (the same stages, run at
commit 1bf0d75) and `tile-signoff-3` on its rebuild `tile-route-6` (run at
commit edeacf9). The bench, coverage and mutant figures come from `top-rtl-2` and
`top-faults-1` (commit a4afaee). The current top's come from `top-synth-4`, `top-rtl-1` and
`top-crossings-2` (commit f3dc055), the trials `top-place-19` (the global
placement of 3b0fa6f with one fence for the whole channel, as its record
states) and `top-place-20` (3b0fa6f), `top-place-21` (1bf0d75) and `top-cts-29`
(db78182's stages with the clock gate change of the commit that records it),
and `top-place-22` and `top-cts-30` (commit edeacf9) and `top-groute-29` and
`top-hold-4` (commit 2ad31da), on the partition's early views. The figures of the RTL before the mends come from the runs
named in the table (`runs/table.rst`):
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

## Changes of behaviour after the freeze

RTL freeze is declared at commit 969aca9. Two later changes keep every output
cycle for cycle and are proved equal to the frozen text as it stood at
471d7c4 by `make check-rtl-change` (induction over 20 cycles, with every
register behind a clock gate moved onto the ungated clock and loading only
while the gate is enabled): the idle status bit of `tp_config` became a
register (571 points), and the merge node `tp_merge_node` registers every
compare of a link's head candidates in `tp_merge_compare` (5,348 points at
DEPTH 8, 4,436 at DEPTH 6). `make check-selftest` shows the proof refusing
three wrong copies of that text.

Five changes alter behaviour where the frozen text broke the specification,
each with a bench run that fails on the text before it and passes after it
(commits 1c1ccec, 04709d0 and d5e8cc8):

- the tile's time-out scan runs on `time_now` less the hit queue's present
  wait, and its release test and watermark on a time lagging by the largest
  wait of the last two spans, so no slot closes while a hit that may join it
  is undecided (`+test=queue_wait`);
- a new slot may take the last free reorder entry, counting the reservation
  registers that trail the cluster unit, so the queue takes `SLOTS` + 16
  clusters (`+test=reorder_room`);
- reorder entries carry a sticky aged mark, the tiles cap their watermark
  while slots are refused, and the stall guard judges the tree watermark's
  lag and holds new slots until every cluster from before the refusal has
  passed, so held clusters are compared by their true age however long
  `cl_ready` stays low (`make check-long-stall`, 660,000 cycles, outside the
  sign-off bench);
- the fabric slave reads the core reset only through its `hclk`
  synchroniser and clears its request on every way out of the core states;
  the core holds its last answer over its reset (`+test=reset_pending` and
  the reset sweeps). Zero-delay simulation cannot show the skew race of the
  text before, so `reset_pending` also passes on it; sign-off's crossings
  check is the check of the race (`top-crossings-2`);
- that synchroniser has no reset, so its copies of the core's state follow
  the core through a fabric reset, and a `STATUS` read at the edge where the
  fabric reset ends reads 0x2 when idle and 0x6 during MBIST
  (`+test=reset_fabric`).

The slave's synchroniser is an instance of the wrapper `sync_2ff_noreset`
(`u_ahb.u_core_state_sync`, commit f3dc055), as every synchroniser is an
instance of a wrapper; `make check-sync-wrappers` checks this on
sign-off's crossings table and fails on the inline synchroniser's register
names (`tests/cases/crossings_inline_sync.tsv`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| hits accepted a cycle, sustained | 8.0 | 8.000 | bench `+test=throughput` |
| clusters out a cycle, saturated | 2.0 | 2.000 | bench `+test=throughput` (seeds 1, 2, 3, 7) |
| partition setup at SS, 1.0 GHz | WNS >= 0 | +3.07 ps, routed and extracted | sign-off, `tile-signoff-1` and `tile-signoff-2` |
| partition hold at FF | >= 0 | +12.81 ps | sign-off, `tile-signoff-1` and `tile-signoff-2` |
| partition slew | Liberty limits | met | sign-off |
| partition IR share at power-virus load | 0.3% | VDD 0.22%, VSS 0.23% | sign-off, `tile-signoff-1` |
| partition DRC, LVS, equivalence | clean | clean (DRC on 36 of 135 windows, 15 rules that stock blocks break too not judged) | sign-off, `tile-signoff-1` |
| top setup at SS | WNS >= 0 | current RTL: -129.4 ps placed with ideal clocks, -195.0 ps after the tree, -230.9 ps at global route (TNS -97.2 ns), -325.3 ps after the hold stage; RTL before the mends: -256.4 ps routed, functional mode (-146.9 at TT, -91.7 at FF), shift mode met | `top-place-22`, `top-cts-30`, `top-groute-29`, `top-hold-4`, `top-signoff-5` |
| top hold at FF | >= 0 | current RTL: -19.8 ps placed, -177.0 ps after the tree (at SS, hold buffers stopped at the 2% limit), -229.6 ps at global route, -252.8 ps after the hold stage (matrix inputs into a trim SRAM's address); RTL before the mends: -119.8 ps routed (4,793 endpoints, -65.1 ns; -83.6 ps at SS), scan links in merge pair 0's node | `top-place-22`, `top-cts-30`, `top-groute-29`, `top-hold-4`, `top-signoff-5` |
| top global route | no overflow | current RTL: none after 11 extra passes (`top-groute-29`); RTL before the mends: none after 12 and 11 extra passes | `top-groute-29`, `top-groute-26`, `top-hold-3` |
| top detailed route | no violation | current RTL: not run; RTL before the mends: 11 after seven passes, and in sign-off 11 router markers, LVS clean, 2 DRC markers on 495 of 2,472 windows, at one trim SRAM's pins | `top-route-9`, `top-signoff-5` |
| top IR share | 2.1% | current RTL: not run; RTL before the mends: not measured in `top-signoff-5` (supply pins on no net), VDD 2.40% at a queue SRAM on the grid before the 2.0 um M8 straps (`top-signoff-4`) | `top-signoff-5`, `top-signoff-4` |
| IR per partition copy | 2.4% | VDD 0.349%, VSS 0.343% (top's drop at the pins plus the partition's own) | `make check-ir-instances` on `top-signoff-4` (RTL before the mends) |
| clock skew through the hierarchy | 100 ps | 368.7 ps at SS, 369.9 at TT, 355.8 at FF (hclk 25.5 to 28.1 ps) | `make check-skew` on `top-signoff-4` (RTL before the mends) |
| partition cells | about 26,000 (52,000 in the limits) | 46,593 at 12 slots (55,298 at 16 before the mends) | `tile-synth-7`, size check of `tile-signoff-2` |
| top cells of its own | about 12,000 (36,000 at most) | 88,758 cells, buffers and ties aside (71,146 before the merge node change), RTL before the mends | size check, `top-signoff-5` |
| SLVT share | at most 28% | 0% at both levels | `make check-slvt` |
| utilization | 58% tile, 52% top | 62% tile routed, 53% top at global route | `tile-route-6`, `top-groute-29` |
| channels | at most 10 um | 9.68 to 9.76 um | `top-place-1` |
| coverage | 90% lines and branches | 99.4% lines, 98.3% branches (top); 99.3% and 98.2% (partition) | sign-off `coverage`, `top-rtl-2`, `tile-signoff-2` |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95% (top), 96.7% and 100% (partition) | sign-off `mutants`, `top-rtl-2`, `tile-signoff-2` |
| one-line faults the bench must catch | every row of `tests/cases/bench_faults.tsv` | 1 of 1; the self-test's change that alters no output fails the check | `make check-bench-faults`, `top-faults-1` |
| synchronisers behind wrappers | every synchroniser an instance of `sync_2ff`, `sync_2ff_noreset` or `reset_sync` | 38 registers reached by synchroniser and reset crossings, all inside 20 wrapper instances (crossings table of `top-crossings-2`, scan-stitched netlist of `top-synth-4`); the table of the inline synchroniser's names (`tests/cases/crossings_inline_sync.tsv`) fails | `make check-sync-wrappers` |
| four-state reset | no unknown control output | 0 in 673 cycles after reset, 7 AHB reads | `make check-xprop` |
| scan shift | every chain | the partition's four chains of 1,967 to 1,968 flops (`tile-route-5`) shift intact in Verilator from two random start states; the top's ten chains last on the RTL before the mends (8 of 7,630, 13,477 and 92 flops, `top-place-9`) | `make check-scan` |

## Open items

- Top on the current RTL: placed, given a tree, globally routed and
  through the hold stage (`top-place-22`, `top-cts-30`, `top-groute-29`,
  `top-hold-4`); its detailed route (about 75 minutes at 14 threads in
  earlier runs), ECO, finish and sign-off have not run to their end, so
  neither its routed layout nor its sign-off exists, and the crossings check
  and `make check-sync-wrappers` have run on the scan-stitched netlist only
  (`top-crossings-2`). From `top-hold-4` on, `make top-gds` continues the
  chain.
- The top runs on the partition's early views up to its detailed route.
  They give the partition's clock pin 385.9 ps of insertion at SS against
  354.9 ps in the routed views, so the top's tree clocks the partition's
  flops about 31 ps earlier than it counts on; the ECO stage, which reads the
  routed views, repairs nothing unless its switches are set.
- Top timing classes on the current RTL: at global route (`top-groute-29`)
  setup -230.9 ps, among the worst the merge root's and merge nodes' entry
  clock gate enables and `u_time`'s pair time; after the hold stage
  (`top-hold-4`) setup -325.3 ps from column 3's MBIST `busy` into its trim
  SRAM, and hold -252.8 ps at FF from the matrix inputs into column 6's
  trim SRAM address pins. The SRAM is clocked 234 ps after the register that
  the port budgets count from, and asks 50 ps of hold: the tree stage aims
  each SRAM's clock at the registers' mean, the global-route stage's balance
  then pads the registers by about 240 ps, and the hold stage passes those
  pins over since they carry the matrix inputs' setup paths too. After the tree (`top-cts-30`) column 0's hit registers were
  clocked 199 ps after the register that the port budgets count from: the
  step that moves late gates to earlier taps found no earlier register tree
  buffer within 200 um of that gate, whose output also slews at 81 ps.
  The tree stage's setup and hold repairs run with the clock gates held, so
  they leave the gates' enable paths alone; the global-route stage frees the
  gates for its repairs. The reset and configuration paths from the west
  end run across the strip: the core reset into the merge root's entry
  registers, and `cfg_flush` from `u_config` into the queue SRAM's write
  data. At placement the first also carries the 2 to 12.9 ns slew of the
  `test_mode` net into every reset synchroniser's bypass gate, since that net
  is buffered only in the tree stage.
- `make check-held-cells` checks `hold_cells` on a three-cell layout with
  bracketed names, and fails on the former `get_cells` way; the release of
  the gates around the global-route stage's repairs has no check of its own
  beyond that stage's log (`top-groute-28` stopped its slew repair with
  RSZ-3006 without it).
- Timing of the last finished top layout (`top-signoff-5`, `top-route-9`,
  RTL before the mends): setup -256.4 ps at SS in the functional mode (2,031
  endpoints, -141 ns), from the merge root's head register into an entry's
  clock gate enable; -146.9 ps at TT and -91.7 ps at FF from `mx_hit[32]`
  into column 0's hit register; `mx_ack[5]` -57.6 ps at SS; hold -83.6 ps
  at SS and -119.8 ps at FF (4,793 endpoints), scan links inside merge pair
  0's node; in shift mode setup is met and removal misses by 108.9 ps at SS
  from `rst_n` into the core reset synchroniser. Its clock slew was 124.5 ps
  at TT against 60 at 239 pins; port skew passed. 1,065 pins missed the slew
  limit at SS (worst 571.3 ps, on a reset wire from `u_time`), 176 at TT and
  172 at FF.
- In the last chain on that RTL (`top-hold-3`) the worst setup paths ran from
  `u_time`'s reset registers into clock gate enables whose clock pins stood
  104 to 253 ps ahead of their registers, and every global route of the
  whole layout routed the clock again and moved the registers' arrivals (a
  fresh global route of the hold stage's database read hold -183.0 ps where
  the stage read -128.0 ps). The balance's pad buffers and the resizer's
  repair buffers join no fence group, so the legaliser moves those inside a
  fence off its rows after the balance has measured them
  (`runs/top-cts-25.rst`). Not changed yet.
- Routing of `top-signoff-5`: 11 router markers and 2 DRC markers (M4.S.1)
  at column 0's trim SRAM pins, LVS clean. An ECO detailed route on the
  routed top works over the whole layout and stopped on DRT-1231 at a pin of
  an untouched net (`top-eco-3`, `top-eco-6`); the chain's ECO stage renames
  nets and edits no cell.
- Grid and IR of the top: `top-signoff-5` found 2,484 supply pins of the
  global-route stage's pad buffers on no net, which failed the grid check
  and stopped the drop analysis; the hold and route stages now connect such
  pins (`flow/top/supplies.tcl`), in no layout that sign-off has read. On
  `top-signoff-4`'s layout, before the 2.0 um M8 straps, the VDD drop was
  2.40% at the queue SRAM `u_queue/u_sram_a` against 2.1%.
- Project checks on `top-signoff-4`'s outputs (layout of `top-route-8`):
  flat timing read setup -599.1 ps and hold -284.8 ps at SS in the
  functional mode; in shift mode its hold at SS differs from sign-off's by
  153.3 ps, which is not traced; skew through the hierarchy 368.7 ps at SS
  against 100 ps; per-instance IR passes (VDD 0.349%). They have not run on
  a later layout.
- `make signoff` has not run through from a clean checkout.
- The top's own logic is 88,758 cells against 36,000 (`top-signoff-5`). The
  merge tree holds about 50,000: seven nodes with two inputs whose queues of
  152-bit clusters need 8,500 to 17,000 flops before any logic, against the
  3,000 cells that the plan gives the whole merge; the register stages of
  design review C8 and C9 add about 2,500 flops. An RTL area pass and area
  mapping in ABC were tried.
- The partition is 46,593 cells at 12 slots against the 26,000 estimate, so
  the strip is 4.4:1 and 1016 um wide rather than 5:1.
- Mutants: the partition's draw left three survivors; new phases of
  `bridges` and `order` catch two (96.7% and 100% in a partition mutant run),
  and the third, bit 21 of the tile's time register, needs a run longer than
  any in the sign-off bench: `make check-long-stall` fails with that mutant
  (10 errors) and passes without it, outside sign-off. The top's draw leaves
  two, both out of reach of the ports (Verification, section Not checked).
- The sign-off bench's twelve runs took 37.1 s in all in `top-rtl-2`
  against the 40 s that sign-off asks for, and 52 to 57 s in earlier runs,
  so on a busy machine gate simulation and mutants run slowly.
- The `cfg_flush` delay is checked only between bounds: `lone_flush`'s
  cluster leaves 702 cycles after its hit (`top-rtl-2`), and a flush up to
  102 cycles early or 98 late would pass too, since the edge at which a
  cluster enters the queue is not visible at the ports.
- Duplicated code that `duplicates` lists, left so because an edit would
  rerun signed-off or placed stages: the top's ECO stage repeats the
  bookkeeping of the partition's ECO script; `flow/top/balance.tcl` walks the
  clock tree twice in the same way and repeats the creation of a clock buffer
  and its net; `flow/common/scan_order.tcl` repeats the global placement
  stage's `snake`; `flow/common/eco_route.tcl` repeats the session set-up of
  `spread.tcl` and the timing report lines of the route, tree and finish
  stages; `rtl/lib/sync_2ff_noreset.sv` repeats `sync_2ff.sv` without its
  reset, since an option on `sync_2ff` would change the partition's RTL and
  rerun its signed-off stages.
- The partition's former chain, with the spread and a repair round routed on
  the routed layout by `flow/common/eco_route.tcl` (`SPREAD_ROUTED=1`,
  `make tile-eco`), is outside the build and ran at commit 54f8d61
  (`tile-spread-2`, `tile-eco-5`).

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with slang, Verilator 5,
Icarus Verilog 13, KLayout, and Rumur for the merge model. `build/` is a link
to a cache folder that `make build` creates.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design and lock checks on both levels, mutants on the top, early sign-off on both levels, the partition through global placement, the floorplan checks, the faults the bench must catch and the held tree cells |
| `make` | both levels to GDS with the hand-off views |
| `make signoff` | rebuilds every level and runs `signoff run` on each, then the project's own checks |
| `make top-eco` | the ECO stage on the routed top: net names, and with its switches the clock balance, repairs, scan port buffers and routing; `make top-gds` finishes from its database |
| `make top-ir` | the flow's own static drop of the top under the bench's virus activity, after a sign-off run (`runs/manor_tp_ir.png`) |
| `make top-picture` | the top's placement-density picture from its global route (`runs/manor_tp_groute.png`) |
| `make checks` | the project's own checks (four-state reset, SLVT share, scan shift, skew, flat timing, per-instance IR, clock slew, synchronisers behind wrappers, the proofs of the RTL changes after the freeze, the faults the bench must catch, the tree cells held by their layout names) |
| `make tile-early-views` | the partition's early views from its spread stage, which the top's stages up to the detailed route read |
| `make check-bench-faults` | builds the bench on RTL copies with one line changed (`tests/cases/bench_faults.tsv`) and fails unless the named sign-off run fails on each |
| `make model` | the Murphi model of the merge protocol (outside CI) |

`.ci/run` calls `make ci`. It last ran in a clean clone of commit 1bf0d75
(3 threads, 62 min) and passed.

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
