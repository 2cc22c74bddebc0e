tile-route-3: route of the mended partition, and its first ECO round
====================================================================

The route stage of commit d4f7e0a on ``tile-cts-3``, 10 threads, from
20:30 to 23:26 (2 h 56 min, 22 GB at most). The global route ended with no
overflow (M2 at 49.6% and M3 at 60.0% of their tracks). Its repair took
setup from -50.8 ps to +0.3 ps and hold from -5.3 ps to +19.1 ps with 187
hold buffers, at 7,597 um2 (62%). The detailed route then ran seven passes:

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
     - 23,817
     - 5,174
     - 4,185
     - 205
     - 3
     - 2
     - 2
     - 0

On its own extraction the routed partition reads:

.. code-block:: text

   worst slack max -16.30
   tns max -38.40
   worst slack min 10.43
   -16.30 u_close/close_pick[2] -> u_cluster/source_row_used[6]
   -12.70 u_reorder/pending_valid -> u_reorder/g_entry[1].u_gate/u_icg
    -4.55 u_cluster/keep_row[1] -> u_cluster/g_slot[4].u_slot/u_body_gate/u_icg

The worst path launches on the register tree at 358.9 ps and is captured
behind the cluster unit's sequence gate at 299.0 ps after the edge, 59.9 ps
earlier. Its logic runs through ten cells and two buffers of fan-out 13 and 7.

First ECO round (tile-eco-4)
----------------------------

The chain's first ECO round (``flow/tile/eco.tcl``, setup margin 10 ps, hold
margin 15 ps) read the route's SPEF, resized 23 cells, cloned one, added
two slew buffers and six hold buffers, and rerouted 99 nets. Its detailed
route left 1,175 violations after the first pass and 651 after the second,
then stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cluster/g_slot\[3\].u_slot/slot_first_inverted\[14\]$_DFF_P_/SE does not have access point

This is the error that stopped the top's ECO routes (``top-eco-3``,
``top-eco-6``). The stage wrote no database, so the second round, the spread
of the clock leaf buffers, the finish, the views and the partition's
sign-off were not run on the mended RTL. The cause at that pin (which cell
the legaliser put beside the flop) has not been read yet.
