tile-eco-1: repair of the routed partition on extracted parasitics
===================================================================

The routed tile of tile-route-1 missed setup by 15.7 ps at SS, and eight
input pins in ``u_close`` saw slews of up to 330 ps against the limit of
320 ps. Both misses appear only on extracted parasitics, which the route
stage never repaired on. ``flow/tile/eco.tcl`` (target ``tile-eco``) runs
one repair round on ``route.odb`` and writes ``eco.odb``, which
``flow/tile/finish.tcl`` now streams in place of ``route.odb``.

The round reads the SPEF that the route stage extracted from the same
database with OpenRCX and the kit's rules, for both corners. On it the tile
reads exactly the figures of sign-off:

.. code-block:: text

   worst slack max -15.70
   tns max -177.41
   worst slack min 16.37
   u_close/place3677/A                   320.00  330.17  -10.17 (VIOLATED)

Fill is removed, and the repairs run between ``global_route
-start_incremental`` and ``-end_incremental``. All eight slews hang on one
net, which ``repair_design`` split with one buffer. ``repair_timing`` with a
setup margin of 10 ps then swapped 77 cells from RVT to LVT, sized up 19,
cloned one and swapped pins on eight, and ended at a worst slack of +2.3 ps,
short of that margin, with the claim into ``u_cluster/claim_merge_adjacent`` still the
worst path. Hold needed no repair. The changed nets are timed on wire load
models here (EST-0027), which is why a margin was kept.

Cells that were neither new nor resized were locked for
``detailed_placement``, so only 94 cells moved, by at most 1 um. The wires of
the 273 nets whose pins moved or changed were destroyed before the
incremental global route, fill went back in ahead of detailed routing as in
the route stage, and ``detailed_route`` reroutes those nets.

The first run of the stage extracted the parasitics in its own session
instead. Its detailed routing, which should have had only those 273 nets to
mend, counted 818,157 violations by 30% of the first pass, with 20 GB in use,
and was stopped:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 818157 violations.
   elapsed time = 00:08:46, memory = 20450.09 (MB).

A report in the OpenROAD tracker says that ``extract_parasitics`` rewrites the routed
wires it measures and that the result is no longer clean, which fits this
count. The cause was not confirmed here. The stage now reads
``route.spef``, written by the route stage after its database was saved, and
extracts only after ``eco.odb`` is written, as the route stage does.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (tile-route-1)
     - repair estimate
     - after ECO, extracted
   * - WNS at SS (ps)
     - -15.7
     - +2.3
     - not measured
   * - TNS at SS (ps)
     - -177
     - 0
     - not measured
   * - hold at FF (ps)
     - +16.4
     - 
     - not measured
   * - slew violations
     - 8
     - 0
     - not measured
   * - router violations
     - 0
     - 
     - not measured
   * - cell area (um2)
     - 7,678
     - 
     - not measured

The second run, with the SPEF read, was still in its first pass of
detailed routing when this record was written, with far fewer markers at
the same point:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 905 violations.
   Completing 40% with 905 violations.
   elapsed time = 00:09:50, memory = 16901.79 (MB).

The first pass of the full route stage had 5,381 markers at 30%. The
figures after the ECO are therefore not measured, and ``eco.odb``, ``final.odb`` and the
GDS have not been written from it. Sign-off on the ECO database
(``signoff run signoff/manor_tile.toml -j 4 --only
slack,electrical,routing,drc,placement,equiv --out build/so_tile_eco``) was
not run. The rows for setup and slew in ``signoff/pending`` stay open until
it passes.

The whole ``make`` chain was not rerun either. ``make -n tile-final`` would
rebuild every stage from synthesis here, because the stamps before the route
stage are out of date in this build folder.
