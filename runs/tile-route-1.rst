tile-route-1: routed and finished partition
============================================

The clock tree database of tile-cts-1 was routed on M2 to M6 by
``flow/tile/route.tcl`` and streamed to GDS by ``flow/tile/finish.tcl`` and
the ``tile-final`` target. M1 is left to the cells' pins and rails.

Global routing, with the stock 25% reduction on every layer, needed three
extra passes and then ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              289259        137102           47.40%             0 /  0 /  0
   M3              425697        270195           63.47%             0 /  0 /  0
   M4              324692         67860           20.90%             0 /  0 /  0
   M5              314430         94955           30.20%             0 /  0 /  0
   M6              197829          2666            1.35%             0 /  0 /  0
   Total          1551907        572778           36.91%             0 /  0 /  0

Setup read -65 ps on the global route parasitics, against -1.7 ps on the
placement estimate after the tree. The same paths set it as before, the claim
of the slot array into ``u_cluster/claim_merge_adjacent`` and the enables of
the clock gates. ``repair_timing`` brought it to -6.7 ps with 141 resized
cells and 10 buffers, and hold repair added 294 cells to keep 20 ps. The kit
has no antenna rules, so ``repair_antennas`` found nothing. Fill and decap
cells of both flavours went in before detailed routing, so that the router
saw their M1.

Detailed routing with eight threads took 1 h 19 min and reached zero
violations in its ninth pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24314.
   [INFO DRT-0199]   Number of violations = 4935.
   [INFO DRT-0199]   Number of violations = 4367.
   [INFO DRT-0199]   Number of violations = 261.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 333107 um.

The largest class of the first pass's markers was end-of-line keep-outs on
M2 (8,811 of 24,314), where the cells' pin access meets the densest routing. M3 carries
47% of the wire and M6 1%.

With parasitics extracted by OpenRCX (one rule set, read for both corners),
the routed tile misses setup by 15.7 ps at SS on 24 endpoints:

.. code-block:: text

   worst slack max -15.70
   tns max -177.41
   worst slack min 16.37

The worst path is still the claim, from ``u_cluster/match_column[3]`` through
``g_slot[1].u_slot`` to ``claim_merge_adjacent``: 892 ps of logic after a
launch clock of 411 ps, against a capture clock of 1326 ps. The others start
at ``u_close/close_pick``, the slots' ``slot_open`` and
``u_cluster/claim_first``. Eight input pins in ``u_close`` see slews of up
to 330 ps against the limit of 320 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (tile-cts-1)
     - global route, repaired
     - detailed route, extracted
   * - WNS at SS (ps)
     - -1.7
     - -6.7
     - -15.7
   * - TNS at SS (ps)
     - -1.7
     - -6.7
     - -177
   * - hold at FF (ps)
     - +18.9
     - +19.3
     - +16.4
   * - overflow
     - 
     - 0
     - 
   * - router violations
     - 
     - 
     - 0
   * - cell area (um2)
     - 7,655
     - 7,678
     - 7,678
   * - utilization
     - 65%
     - 65%
     - 65%

The setup miss and the eight slews are open. Repair on the routed database
(an ECO round with the extracted SPEF) was not run, and the route stage
judges its repair on the global route estimate, which read 9 ps better than
extraction here. The GDS streamed with every cell found in the kit's GDS and
no orphan cell. The picture in ``runs/manor_tile.png`` shows the routing
layers M2 to M6.

Sign-off
--------

``signoff run signoff/manor_tile.toml --out build/signoff_tile_full`` on this
GDS and database passed lock, placement, grid, structure, crossings, design,
equiv, rtl, lvs, corners, parasitics, clocks (port registers within 50 ps of
the mean), sdc, routing, drc, bench, gatesim and power. It failed three checks,
all now in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.015704 ns (at least 0), u_cluster/match_column[3]$_DFF_P_/QN to u_cluster/claim_merge_adjacent$_DFF_P_/D; 24 of 15349 endpoints miss, by 0.1774 ns in all
   FAIL  electrical   fail slew/func/SS: 8 pins over; worst u_close/place3677/A 0.3302 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 0.42 % (at most 0.3), 2.94 mV at clkbuf_leaf_18_clk_regs (4.644, 118.53)
                      fail drop/VSS: 0.33471 % (at most 0.3), 2.34 mV at clkbuf_leaf_22_clk_regs (9.504, 118.8)

Sign-off's setup slack equals the flow's extracted figure to 0.01 ps. The
worst drop on both rails sits at clock leaf buffers in the north-west, beside
the fence of the front and correction, 21 um below the north edge. The checks that were
still running when this record was written (mutants, coverage and the
project checks) are not counted here.
