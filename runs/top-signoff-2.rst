top-signoff-2: the second full sign-off run of the top (stopped by the kernel)
=============================================================================

``signoff run signoff/manor_tp.toml -j 7 --record --out
build/signoff/manor_tp`` on the layout of ``top-route-7`` with the names of
``top-eco-5`` (ECO, finish, GDS and views by the stages of commit 56e749b),
with the configuration and open items of commit 56e749b. The kernel's
out-of-memory kill ended it 1 h 51 min in, inside its routing check, when
the run's own process held 20 GB beside the IR stage (``make top-ir``, 13
GB) and the skew check; so it wrote no verdict, no ``report.json`` and no
row of ``runs/signoff.csv``. Every other check had reported; their lines
are in ``runs/manor_tp_signoff.txt``.

What the names changed. The final netlist is read: rtl, equiv (against the
synthesized netlist), gatesim on the final netlist (all 25 items), power
and parasitics (every loaded net extracted) now pass, and failed only on
their rows of ``signoff/pending``, which said they could not run; the rows
are gone. Structure, crossings and IR ran for the first time.

Findings:

- structure: 28 unread inputs, the AHB inputs that a slave of a 4 KB window
  does not read (``haddr[31:12]``, ``hburst``, ``hprot``, ``htrans[0]``).
  They are now listed under ``[[allow]]`` with the interface chapter's
  reason (commit 254c9d2).
- crossings: 914 crossings unlisted, because the ``[[crossing]]`` entries
  named the signals without their instances (``request`` for
  ``u_ahb.request``); the entries now name them. The drafts show one real
  fault: the idle status bit reaches the first stage of ``u_ahb``'s
  synchroniser as a decode of ``u_config``'s four-bit idle counter
  (``idle_cycles == 15``), not from a register, so the count from 7 to 8
  can glitch into the synchroniser. The fix, a register on the decode in
  ``tp_config``, is an RTL change after the freeze.
- slack, functional mode: setup -451.8 ps at SS (a tile's
  ``out_cluster[12]`` into merge pair 2; 5,521 of 29,728 endpoints,
  -461.9 ns), -235.9 ps at TT, -150.4 ps at FF; hold -232.6 ps at SS,
  -189.3 ps at TT, -163.2 ps at FF (3,932 endpoints, -94.2 ns), inside
  column 3's region; output ``mx_ack[6]`` -125.6 ps at SS. Against
  ``top-signoff-1`` the pad chains' nets now have their parasitics, and the
  registers behind them come out later: hold at SS went from -144.1 to
  -232.6 ps. Shift mode: the reset constraint fault as before (recovery
  -3.52 ns, setup -4.13 ns, removal -54.4 ps).
- clocks: port skew 206.0 ps at SS (123 of 492 port registers), 142.7 ps at
  TT and 105.3 ps at FF against 50; clock slew 74.5 ps at TT against 60.
- electrical: 793 slew misses at SS, 123 at TT, 116 at FF; the three scan
  ports without a buffer.
- ir: VDD drops 2.40% (16.8 mV) at the queue SRAM ``u_queue/u_sram_a``
  (507.6, 19.7 um) against the top's 2.1%; VSS within its limit.
- lvs 31 shorts and drc 37 markers in 7 rules on 495 of 2,472 windows, the
  same spots as in ``top-signoff-1``. The routing check did not finish.
- passed: lock, design, bench, coverage, mutants, placement, grid, corners,
  exceptions, constrained, sdc, macros, and rtl, equiv, gatesim, power and
  parasitics as above.

The project's own checks on this run's outputs:

- ``make check-skew``: clk spreads 362.9 ps at SS, 288.1 ps at TT and
  272.3 ps at FF against 100 ps (column 3's tile flops from 715.6 ps at SS;
  column 3's ``tile_in_valid`` at 1,078.5 ps); hclk 19.2 to 21.1 ps passes.
- ``make check-ir-instances``: passes; each tile's drop at its pins plus
  its own, VDD worst 0.349% at column 0's tile and VSS worst 0.342% at
  column 4's, against 2.4%.
- ``make top-ir`` (the flow's own solver, typical corner, the bench's virus
  activity from this run): VDD 2.36% (16.5 mV), VSS 1.28% (8.9 mV); the
  map (``runs/manor_tp_ir.png``, M1, legend 0 to 8.9 mV, the range of the
  VSS solution, which the map shows as solved last) has its hot spot under
  the queue SRAMs at the middle of the die's lower edge.
- ``make check-flat-timing`` was not run on this run's outputs before the
  next run emptied the folder.
