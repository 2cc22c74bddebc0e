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
repeaters from x = 45 um to the queue at x = 515 um). The tree's own report
gives a setup skew of 571.0 ps between a region's bus window register and
column 3's tile clock pin.

Trial: flush delay registers in the queue's fence (top-place-16)
----------------------------------------------------------------

Commit d254a37 put the 16 flush delay registers in the queue's fence at
global placement, and ``top-place-16`` (global placement and placement of
that commit, 3 threads) made the path worse: -351.1 ps, TNS -344,811 ps,
hold -0.7 ps. The register's inverted output still drives the inverter
``u_config/_1419_``, which stayed in the west fence, so the wire now runs
west and back (326 ps and 101 ps of the path). The change was taken out
again. A fix must move the register's fan-out logic with it, or register a
copy of the value by the queue.

.. code-block:: text

   0.00 ^ u_config/cfg_flush[5]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_L)
 469.56 v u_config/place26449/Y (BUFx12f_ASAP7_75t_L)
 523.68 ^ u_config/_1419_/Y (CKINVDCx16_ASAP7_75t_L)
 624.77 ^ u_queue/place23072/Y (BUFx6f_ASAP7_75t_L)
1271.05 ^ u_queue/u_sram_b/u_ram/wdata_in[0] (fakeregfile_128x64)
