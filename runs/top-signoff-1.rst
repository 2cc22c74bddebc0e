top-signoff-1: the first full sign-off run of the top
=====================================================

``signoff run signoff/manor_tp.toml -j 7 --out build/signoff/manor_tp``
on the top's first routed layout: ``top-route-7`` (route stage of commit
19b76e6), finished, streamed to GDS and written as views by ``make top-gds
top-views`` with the stages of commit 3c6bd17. It took 2 h 58 min, beside
the ECO runs. Verdict: SIGNOFF FAIL, 6 checks passed; the verdict lines are
in ``runs/manor_tp_signoff.txt``. It was run without ``--record``.

What passed: lock, design, bench (16 runs), coverage, mutants, goals.
Placement, macros, grid, antenna, corners, sdc, constrained, exceptions and
levels found nothing wrong in the design and failed only on their rows in
``signoff/pending``, which said that no routed top existed; those rows are
gone.

Names. The tree stage's pad buffers and trunk buffers bear the names of
their own output nets (``clock_pad_N``, ``clock_trunk_N``). Yosys refuses a
cell and a wire of one name, so the final netlist could not be read, and
rtl, structure, crossings, equiv, gatesim (on the final netlist), power and
IR did not run. The SPEF reader took those nets' nodes for pins (STA-1652),
so 1,125 of 96,987 nets had no or partial parasitics. The ECO stage now
renames every net that bears an instance's name (1,237 in ``top-eco-2``).

Findings on the layout:

- slack, functional mode: setup -433.4 ps at SS (``u_time`` into a clock
  gate's enable in ``u_config``; 5,866 of 29,728 endpoints, -494.6 ns),
  -247.2 ps at TT and -158.8 ps at FF (``mx_hit[12]`` into column 0's hit
  register); hold -144.1 ps at SS, -156.9 ps at TT, -159.3 ps at FF (inside
  ``u_time``; 6,501 endpoints, -272.7 ns at FF); outputs ``mx_ack[5]`` at
  -128.3 ps at SS.
- slack, shift mode: recovery -3.51 ns and setup -4.11 ns at SS from
  ``rst_n`` into ``u_core_reset_at_fabric`` and ``u_ahb`` (hclk). The SDC gives
  ``rst_n`` its 3 ns tester budget against ``clk``, and the 1 ns bound of the
  clk-to-hclk crossing then holds the same path: a constraint fault, not a
  layout one. Removal misses by 66 ps into ``u_ack_reset``.
- clocks: port skew 69.8 ps at SS against 50 (42 of 492 port registers),
  clock slew 74.5 ps at TT against 60 (54 of 13,605 pins).
- electrical: 793 pins over the slew limit at SS (worst 566.7 ps in column
  0's region); ``scan_in[9]``, ``scan_out[8]`` and ``scan_out[9]`` meet logic
  without a buffer.
- routing: 278 router markers in 18 rules, 59 of them shorts, at the trim
  SRAMs' pins of the regions (columns 3, 6 and 7), beside merge pair 2 and
  along supply straps: the 299 violations that ``top-route-7`` left after
  four passes.
- lvs: 31 shorts, the same spots; drc: 37 markers in 7 rules on 495 of the
  2,472 windows, the same spots.
- size: 70,983 logic cells against 36,000 (pending since synthesis).

The project's own checks on this run's netlists and parasitics:

- ``make check-skew``: clk spreads 442.1 ps at SS, 392.6 ps at TT and
  349.0 ps at FF, against 100 ps (the tiles' flops from 565.1 ps, the leaf of
  ``u_time`` at 1,007.2 ps, at SS); hclk 19.2 to 21.1 ps.
- ``make check-flat-timing``: func SS setup -977.2 ps, hold -749.5 ps;
  func FF -459.6 and -505.4 ps; shift SS -3,265.6 and -802.6 ps; shift FF
  -2,770.1 and -513.7 ps; with 37,453 nodes of the top's SPEF unread (the
  names above), so these are not figures of the design.
- ``make check-ir-instances`` was not run: there is no IR result of the top.
