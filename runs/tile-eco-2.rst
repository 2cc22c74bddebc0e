tile-eco-2: first repair round on the routed partition, completed
=================================================================

The round of tile-eco-1 (``flow/tile/eco.tcl`` on ``route.odb`` with the
route stage's SPEF, setup margin 10 ps, hold margin 15 ps) ran to the end
with 6 threads. Its repair was the same as in tile-eco-1: one buffer for the
eight slews in ``u_close``, 96 cells resized (77 of them from RVT to LVT),
pins swapped on eight, one clone, and 273 nets rerouted.

Detailed routing did not stay local. The router took up the whole partition
again from its guides, with four passes of about 17 minutes each, and ended
clean after 58 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2605.
   [INFO DRT-0199]   Number of violations = 792.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

On the parasitics extracted from the result, the slews are repaired, and
setup is 5 ps better but still short. The worst path runs from
``u_close/close_pick[5]`` through the claim logic of ``u_cluster`` into
``u_cluster/source_row_used[7]``, whose clock comes through the
``u_sequence_gate`` branch 65 ps earlier than the launch clock.

.. code-block:: text

   worst slack max -10.79
   tns max -57.60
   worst slack min 14.04

.. list-table::
   :header-rows: 1

   * - figure
     - routed (tile-route-1)
     - after the first round, extracted
   * - WNS at SS (ps)
     - -15.7
     - -10.8
   * - TNS at SS (ps)
     - -177
     - -57.6
   * - hold at FF (ps)
     - +16.4
     - +14.0
   * - slew violations
     - 8
     - 0
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 7,678
     - 7,679

The repair saw the rerouted nets as estimates and stopped at +2.3 ps on
them, and the extracted wires cost 13 ps more. A second round
(``eco2.odb``, setup margin 20 ps) now starts from this database and its
own extracted SPEF, so that the repair sees the real wires of the nets that
the first round changed. ``finish.tcl`` streams the second round's
database. Sign-off was not run on this round's database.
