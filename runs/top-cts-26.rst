top-cts-26: the top's tree on the mended RTL
============================================

The tree stage of commit d4f7e0a on ``top-place-15``, the placement of the
mended RTL (commit 04709d0) with the partition's views of ``tile-cts-2``'s
tree, 3 threads, placement parasitics, flow mode. It was run as a trial while
the partition was routed: the top is stamped with the partition's views, so
it is placed again from its floorplan once the views of the routed partition
exist, and this tree is not carried on.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-25 (RTL before the mends)
     - top-cts-26
   * - setup WNS at SS (ps)
     - -202.7
     - -337.8
   * - setup TNS (ps)
     - -86,065
     - -411,087
   * - hold at FF (ps)
     - -44.4
     - -24.5 (TNS -1.2 ns)
   * - hold buffers
     - stopped at the 2% limit
     - 2,656, stopped at the 2% limit (RSZ-0060)
   * - cell area (um2)
     - 126,239 (53%)
     - 128,862 (53%)

The worst setup path of each group after the repair:

.. code-block:: text

   -337.78 mx_hit[3] -> g_column[0].u_region/u_sram/u_ram (addr_in[0])
   -313.17 u_merge/u_root/head[22] -> u_merge/u_root/g_input[1].g_bank[0].g_entry[0].u_gate/u_icg
   -292.71 u_config/cfg_flush[9] -> u_queue/u_sram_b/u_ram (wdata)
   -278.14 mx_hit[202] -> g_column[5].u_region/hit[2]

The matrix inputs and the merge root's clock gate enables are the classes of
``top-signoff-5``. The third is new in the worst list: the flush delay
register stands with the rest of ``tp_config`` at the west end, and at
``top-place-15`` its wire to the queue took 477 ps of the path (four
repeaters from x = 45 um to the queue at x = 515 um). The global placement
stage of the next commit puts the 16 flush delay registers in the queue's
fence. The tree's own report gives a setup skew of 571.0 ps between a
region's bus window register and column 3's tile clock pin.
