tile-eco-3: second repair round, setup met on extracted parasitics
==================================================================

The second round (``eco2.odb``) starts from the database of tile-eco-2 and
the SPEF extracted from it, with a setup margin of 20 ps and a hold margin of
10 ps. Two attempts stopped before routing:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_cluster/rebuffer5175/Y' and net 'u_cluster/net5170' at grid (32775, 52155):
   found route to 1 pins, expected 3
   [ERROR EST-0104] inconsistent parasitics state

The first came while the repair was buffering a net that the first round had
made, on the routes of the incremental global router, and a fresh global
route before it did not help. The second came from estimating parasitics
from placement before reading the SPEF, so that the repair would not need
the global routes. The round now keeps the incremental router and is limited
to moves that leave every net as it is (``-skip_buffering
-skip_gate_cloning -skip_buffer_removal``, passed as ``ECO_MOVES``): sizing,
threshold swaps and pin swaps. The first round keeps every move.

.. code-block:: text

   final |  0 |  60 |  0 |  0 | 12 | +0.0% | 20.518 | ...
   [INFO RSZ-0051] Resized 60 instances: 20 up, 0 up match, 0 down, 40 VT
   [INFO RSZ-0043] Swapped pins on 12 instances.
   eco: 205 nets rerouted

Detailed routing again took up the whole partition, on 4 threads this
time, and ended clean after 84 minutes. On the extracted result:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 8.09
   tns max 0.00
   worst slack min 15.68

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-eco-2
     - tile-eco-3
   * - WNS at SS (ps)
     - -15.7
     - -10.8
     - +8.1
   * - TNS at SS (ps)
     - -177
     - -57.6
     - 0
   * - hold at FF (ps)
     - +16.4
     - +14.0
     - +15.7
   * - slew violations
     - 8
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 7,678
     - 7,679
     - 7,680

These are the flow's figures on OpenRCX parasitics at SS and FF. The first
round's database was made by the version of ``flow/tile/eco.tcl`` before
``ECO_FROM``, ``ECO_TO`` and the margins became variables; its commands and
margins are those that the Makefile now passes, and in this build folder
the round was not run again (``make -o``). A clean ``make`` runs both
rounds.
