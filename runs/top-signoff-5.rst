top-signoff-5: full sign-off run on top-route-9
===============================================

``signoff run signoff/manor_tp.toml -j 6 --record`` on the layout of
``top-route-9`` (the detailed route of ``top-hold-2``, branch
``nohold-route``: the chain of ``top-cts-23`` and ``top-groute-25`` without
the hold batch), after its ECO stage with the names alone (``top-eco-8``,
no routing) and the finish and GDS stages of branch commit c24aff1, which
match main's (``make top-gds`` in that branch's work tree, 8 threads, 14
minutes). 01:30 to 04:18, 2 h 48 min. The work tree stood outside the
project folder, so the lock check found no lock to compare and reads N/A;
the run is no sign-off for that reason alone already.

Verdict: SIGNOFF FAIL. 19 checks pass (design, structure, equiv, bench,
coverage, gatesim, rtl, mutants, crossings, placement, parasitics, corners,
power, exceptions, constrained, sdc, macros, levels, goals); grid and lvs
fail; size, routing, ir, drc, slack, clocks and electrical are open; lock,
frozen, antenna, rebuilt, faults and record are not applicable. Status
lines in ``runs/manor_tp_signoff.txt``, figures in ``runs/signoff.csv``.

Against ``top-signoff-4`` (layout of ``top-route-8``, the netlist before the
merge node change):

* Slack, functional mode: setup -256.4 ps at SS (2,031 of 30,584 endpoints,
  -141 ns; -573.1 ps), from merge root's head register into an entry's
  clock gate enable; -146.9 ps at TT and -91.7 ps at FF, both from
  ``mx_hit[32]`` into column 0's hit register; output ``mx_ack[5]``
  -57.6 ps at SS. Hold -83.6 ps at SS, -100.6 ps at TT and -119.8 ps at FF
  (4,793 endpoints, -65.1 ns; -292.2 ps), scan links inside merge pair 0's
  node. Shift mode: setup met; hold as in the functional mode at SS and TT;
  removal -108.9 ps at SS from ``rst_n`` into the core reset synchroniser
  (-114.6 ps).
* Clocks: port skew passes (221.7 ps before); clock slew 124.5 ps at TT
  against 60 at 239 of 14,033 pins (280.1 ps), the worst at a register of
  merge pair 0's node.
* Electrical: 1,065 pins over the slew limit at SS (607), 176 at TT and 172
  at FF, the worst 571.3 ps at ``u_time/wire34275/A`` on a reset wire.
* Routing: 11 markers in 6 rules (343 before), all at column 0's trim SRAM
  pins (57.1 to 57.2, 67.2 to 68.3 um) but one M2 spacing at tile 4's edge
  (547.9, 102.3 um): the 11 violations that the route left.
* DRC: 2 markers of M4.S.1 at (57.14, 67.25) um, the same spot (64 markers
  in 5 rules before), on 495 of the die's 2,472 windows.
* LVS: every item passes; the check fails only because the open item that
  named the old layout's 43 shorts now finds nothing (the row is removed).
* Grid: 2,484 supply pins on no net, the VDD and VSS of 1,242 pad buffers
  of the global-route stage's balance (dont-touch when made, so that
  ``global_connect`` skipped them). The hold and route stages now connect
  them (``flow/top/supplies.tcl``, commit 4e11f42).
* IR: not measured; the drop analysis stopped, since it cannot count the
  current of cells whose supply pins are on no net.
* Size: 88,758 cells at the top, buffers and ties aside, against 36,000
  (71,146 before the merge node change).
* Power 134.0 mW; mutants 96.7% and 95%, the two survivors those of
  Verification, section Not checked; coverage, gate-level simulation,
  equivalence and crossings pass.

Drop on the same layout with the supply pins connected
------------------------------------------------------

A copy of the final database with the 2,484 pins connected by
``connect_supplies`` (an edit of connectivity only; the GDS is unchanged)
was run through ``signoff run --only ir,grid -j 1``: see the section below,
written when that run ended.
