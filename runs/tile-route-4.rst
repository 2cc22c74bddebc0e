tile-route-4: the mended partition routed with the spread before the route
==========================================================================

Commit b843175 rebuilt the partition from synthesis on a new machine. The
tree stage, ``tile-cts-4``, gave the figures of ``tile-cts-3`` to the
picosecond (setup -3.93 ps, TNS -3.95 ps, hold +19.71 ps), since every
stage before it ran with the same inputs and thread counts.

The clock leaf buffers are now spread on the placed tree (``tile-spread-3``):
231 cells draw 5 uW or more, and 21 leaf buffers moved, with no rail section
or strap mesh left over its budget. The stage reads placement parasitics
without the tree stage's clock wire setting, so its own setup figure
(-8.87 ps before the moves, -10.09 ps after) is not comparable with the tree
stage's. Before, the spread was a round on the routed layout, which took
2 h 46 min with two detailed routes (``tile-spread-2``).

The route stage (12 threads, 17:22 to 19:59, 20.8 GB at most) repairs setup
on global route parasitics with a 20 ps margin, because extraction read
``tile-route-3``'s worst path 16.6 ps worse than its global route. The
repair inserted 10 buffers, resized 215 cells (182 threshold swaps), cloned
one and added 184 hold buffers, at 7,598 um2 (62%). The global route ended
with no overflow.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 23,860
     - 5,350
     - 4,339
     - 169
     - 12
     - 1
     - 1
     - 0

.. list-table::
   :header-rows: 1

   * - 
     - tile-route-3
     - tile-route-4
   * - setup at the global route
     - +0.3 ps
     - +17.2 ps
   * - setup, extracted
     - -16.3 ps (TNS -38.4 ps)
     - +3.07 ps (TNS 0)
   * - hold, extracted
     - +10.4 ps
     - +12.81 ps
   * - area
     - 7,597 um2
     - 7,598 um2

.. code-block:: text

   worst slack max 3.07
   tns max 0.00
   worst slack min 12.81
    3.07 u_cluster/u_queue/head[1] -> u_cluster/match_high_down[14]
    5.13 u_cluster/u_queue/head[1] -> u_cluster/match_high_down[15]
   16.11 u_close/close_pick[2] -> u_cluster/source_row_used[5]
   12.81 (hold) u_reorder/pending_word[60] -> u_reorder/g_entry[27].word_q[60]

Setup and hold are met on the flow's own extraction, so the finish reads the
route's database (``TILE_ROUTED``, route by default) and the repair round
(``make tile-eco``) was not run. The figures here are the flow's; sign-off's
are in ``runs/manor_tile_signoff.txt``.
