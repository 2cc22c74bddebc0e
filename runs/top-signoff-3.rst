top-signoff-3: the third full sign-off run of the top
=====================================================

``signoff run signoff/manor_tp.toml -j 12 --record --out
build/signoff/manor_tp``, beside only the project's flat timing check, its self-test, a bench run
and an RTL proof, on the
same layout as ``top-signoff-2`` (``top-route-7`` with the names of
``top-eco-5``; stages of commit 56e749b), with the configuration and open
items of commit 254c9d2. It took 2 h 14 min. Verdict: SIGNOFF FAIL, on the open items' row for the
record alone (``manor_tp:record`` said the top had no row in
``runs/signoff.csv``, which this run wrote; the row is gone), with 20 checks
passed and size, crossings, routing, ir, drc, lvs, slack, clocks and
electrical open; the
verdict lines are in ``runs/manor_tp_signoff.txt`` and its figures in
``runs/signoff.csv``.

Against ``top-signoff-2``, whose configuration named the crossings without
their instances and listed no unread input:

- structure passes (the 28 AHB inputs that a slave of a 4 KB window does
  not read are listed under ``[[allow]]``), and equiv, rtl, gatesim, power
  and parasitics pass with no pending row.
- crossings: 6 of 8 items pass. Two fail. The idle decode: logic ahead of
  ``u_ahb.u_sync.stage1[1]`` joins the four bits of ``u_config.idle_cycles``
  and can glitch, the RTL fault that ``top-signoff-2``'s drafts showed; a
  register in its place waits on the branch ``fix-idle-register``.
  ``u_config.bus_trim_write`` takes the request address with no enable from
  the synchronised request; it is read only with ``bus_trim_valid``, and
  sign-off takes such flagged data as the scheme other, which the
  configuration now lists with that reason (not yet judged by a run).
- every other figure is the same as in ``top-signoff-2``: setup -451.8 ps
  and hold -232.6 ps at SS in the functional mode (-150.4 and -163.2 ps at
  FF), the shift-mode reset fault, port skew 206.0 ps, clock slew 74.5 ps,
  793 slew misses and the three unbuffered scan ports, 31 LVS shorts, 37
  DRC markers on 495 of 2,472 windows, VDD drop 2.40% at the queue SRAM
  ``u_queue/u_sram_a``.
- routing, which ``top-signoff-2`` did not finish: 337 markers in 18 rules,
  69 of them shorts (65 metal, 4 cut), at the trim SRAMs' pins of columns 3
  and 6, beside merge pair 2 and along supply straps; no net is open. On
  the same wires ``top-signoff-1`` read 278 markers in 18 rules.
- figures: power 129.46 mW on the bench's virus workload, 77,717 cells
  in the synthesized netlist, wire length 1.97 m, 59,872 timed endpoints.

Project checks on this run's outputs: ``make check-flat-timing`` with the
clocks propagated before the SDC (commit 9cc7655): setup -460.9 ps and hold
-232.6 ps at SS in the functional mode, -143.9 and -163.1 ps at FF; shift
mode -4,118.7 and -142.5 ps at SS, -3,283.0 and -158.6 ps at FF. The skew
and per-instance IR figures of ``top-signoff-2`` stand for the same layout.
