top-route-7: detailed route of top-groute-15
============================================

The route stage of commit 19b76e6 (``flow/top/route.tcl``: detailed routing
bounded to four passes at 14 threads, the routed database saved before fill,
fill in both flavours) on ``top-groute-15`` (placement ``top-place-11``, tree
``top-cts-15``, no overflow), run by ``make top-route THREADS=14`` from the
stage databases of those runs. It is the first run of the top to write a
routed database (``route.odb``) and its extraction (``route.spef``).

Violations after each pass, against ``top-route-4`` and ``top-route-5`` on the
old placement, where the channel between the queue SRAMs held cells:

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-4 and 5
     - top-route-7
   * - 0
     - 42,374
     - 38,058
   * - 1
     - 9,648
     - 7,396
   * - 2
     - 7,805
     - 5,951
   * - 3
     - 1,635
     - 299

Detailed routing took 1 h 20 min (15 h of CPU, peak 30.3 GB). No antenna
violation (``check_antennas``: 0 nets, 0 pins). Fill placed 3,599,495 filler
cells of both flavours without error. Cell area 124,528 um2, 53%.

The 299 violations left (``reports/route_drc.rpt``): 105 end-of-line
keep-out, 69 metal spacing, 65 shorts, 27 end-of-line spacing, 21 rechecks,
8 cut spacing, 4 cut shorts; 119 on M2, 119 on M3, 42 on M4. They lie at the
trim SRAMs' pins of the regions (x 400 to 450 um: 82; x 650 to 700: 55;
x 750 to 800: 42; x 500 to 550: 27), none in the channel between the queue
SRAMs, where ``top-route-4`` and ``top-route-5`` spent their later passes.
The ECO stage's detailed route continues on them.

Timing on the stage's own extraction, in the flow's mode (scan enable free),
SS for setup and FF for hold:

- setup -455.67 ps, TNS -546.5 ns; the worst paths run from ``scan_en`` into
  ``u_ahb``'s request registers, a path that both sign-off modes hold
  constant;
- hold -159.31 ps, TNS -272.0 ns; the worst path lies inside ``u_time``
  (``column_time[30]`` to ``pair_time[72]``), then the tiles' outputs into
  the regions' ``in_ready_q``.
