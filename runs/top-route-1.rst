top-route-1: first pass of the top from placement to GDS
========================================================

The top was taken from synthesis to GDS with the scripts in ``flow/top``, on
the RTL before the merge, MBIST and trim pipelining and with the abstract and
views of the placed tile (88.1 x 140.4 um). The views of a placed tile carry
no clock tree, so its slow view gives the tile's clk pin 622 ps of insertion
with a minimum of 0, its fast view 235 ps, and its scan_en pin asks for 2 ns
of setup. Every figure at the tile's boundary below follows from those views.

Placement
---------

Two faults stopped the stock top flow before the clock tree. The fences for
each column's time base matched no register in six of eight columns, because
synthesis merges the column registers that carry equal values, and
``flow/top/global_place.tcl`` stopped on the empty fence. The run skipped an
empty fence. The timing repair of ``flow/top/place.tcl`` worked on the flow
mode, in which the tile's scan_en pin is the worst endpoint at -2,353 ps, and
had not finished after 7 minutes on 20,809 endpoints. The run placed without
it, as top-place-1 did. Sign-off holds scan_en and test_mode constant in every
mode, so the clock tree and routing stages now put a false path on both ports.

.. code-block:: text

   floorplan: core 1015.96 x 225.72 um, column pitch 124.288 um, macros 110783 um2, cells 8327 um2, utilization 51.9%
   fence time_0: no registers of their own, merged by synthesis
   scan: chain 8 on clk, 10605 flops

Clock tree
----------

With the tiles on the tree, the builder balanced their 622 ps of insertion
against the registers with 1,488 delay buffers, and register latencies came
out between 1.2 and 5.1 ns:

.. code-block:: text

   [INFO CTS-0036]  inserted 1488 delay buffers
   1215.49 5098.79 latency
           3883.30 skew

The tiles and the SRAMs are now taken off the clock before the tree is built.
The builder still puts the 142 clock gates on a tree of their own and delays
the register tree to match it. Four settings were compared on a CTS run alone:

.. list-table::
   :header-rows: 1

   * - buffers
     - spacing (um)
     - gates clustered within (um)
     - mean register latency at SS (ps)
   * - BUFx12
     - default
     - 279 (default)
     - 779
   * - BUFx12
     - 50
     - 50
     - 752
   * - BUFx12, BUFx16f, BUFx24
     - 50
     - 50
     - 722
   * - BUFx24
     - 80
     - 50
     - 675

The last setting was kept. After the tree, each tile's clk pin is driven by a
buffer of its own, fed from the tree buffer whose arrival is nearest the
register mean less the tile's insertion. On this layout that is the root
buffer at 157 ps, 591 ps ahead of the mean of 748 ps. Each SRAM clock pin is
fed from the nearest leaf.

Setup repair after the tree on a fifth of the endpoints ran for 25 minutes and
moved the worst slack from -1,315 to -933 ps, and ``-max_iterations`` did not
bound it. The stage now repairs the worst endpoint only, without the last-gasp
pass. Hold repair inserted 14,872 buffers and left -177 ps. The worst hold
paths run from the matrix pins into the trim SRAMs, whose clock pins hung on a
leaf 36 um away and saw a 290 ps slope and a clock 180 ps after the
registers. ``flow/top/cts.tcl`` now gives every macro clock pin its own
buffer. That change is not in this run.

.. code-block:: text

   cts: registers on clk at 747.8 ps on average, tile insertion 622.3 ps
   cts: g_column\[0\].u_tile/clk on clknet_0_clk, 156.9 ps
   [INFO RSZ-0032] Inserted 14872 hold buffers.
