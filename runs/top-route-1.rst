top-route-1: clock tree and global route of the top
===================================================

The top was taken through the clock tree and into global routing with the
stages in ``flow/top``, on the RTL before the merge, MBIST and trim pipelining
and with the abstract and views of the placed tile (88.1 x 140.4 um). Global
routing did not converge, so the run stopped there and no GDS was written.
A second run on the pipelined RTL (top-cts-2 in the table) went through the
clock tree with the same tile views; its routing is not recorded here.

The views of a placed tile carry no clock tree. Its slow view gives the clk
pin 622 ps of insertion with a minimum of 0, its fast view 235 ps, and its
scan_en pin asks for 2 ns of setup. Every figure at the tile's boundary below
follows from those views.

Placement
---------

Two faults stopped the flow as it stood before the clock tree. The fences
for each column's time base matched no register in six of the eight columns,
since synthesis had merged the column registers that carry equal values, and
``flow/top/global_place.tcl`` stopped on the first empty fence. This run
skipped empty fences; synthesis now keeps those registers. The timing repair
in ``flow/top/place.tcl`` worked on the flow mode, where the tile's scan_en
pin was the worst endpoint at -2,353 ps, and it had not finished after 6
minutes on 20,809 endpoints. The run placed without it, as top-place-1 did
(top-place-2), and the clock tree and routing stages put a false path on
scan_en and test_mode. The constraints now hold test_mode low in the flow
mode and give scan_en the shift period, and the stages no longer add the
false path.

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
the register tree to match it, by four or five delay buffers at the root.
Four settings were compared on the tree alone, on the layout of
top-place-1:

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

The last setting was kept. After the tree, each tile's clk pin is fed from the
tree buffer whose arrival is nearest the register mean less the tile's
insertion. With 622 ps of insertion that is the root buffer, at 157 ps against
a mean of 748 ps.

Setup repair after the tree on a fifth of the endpoints ran for 22 minutes and
moved the worst slack from -1,315 to -933 ps, and ``-max_iterations`` did not
bound it. The stage now repairs the worst endpoint only, without the
last-gasp pass. Hold repair inserted 14,872 buffers and stopped at -177 ps.
The worst hold paths run from the matrix pins into the trim SRAMs' address
pins. Each SRAM clock pin hung on a leaf 36 um away, with a 290 ps slope and
a clock 180 ps after the reference register at FF. In top-cts-2 every macro
clock pin got a buffer of its own, and the SRAM clock came 337 ps after the
reference register at SS instead, with hold repair stopping at -277 ps after
17,514 buffers:

.. code-block:: text

   767.43 ^ clkbuf_leaf_19_clk_regs/Y (BUFx24_ASAP7_75t_R)
   917.03 ^ macro_clock_buffer_0/Y (BUFx24_ASAP7_75t_R)
   987.93 ^ g_column[0].u_region/u_sram/u_ram/clk (fakeram_256x128)
   -276.87   slack (VIOLATED)

The register leaves stand about 60 ps above the mean, because the gated
registers are earlier, and the SRAM's buffer was legalised away from the pin
and drives 40 fF of wire. The SRAM tap has to come from further up the tree.

Global route
------------

Global routing ran 22 of its 50 rip-up iterations in 55 minutes without
converging and was stopped. A single pass of the same router on the same
layout gives the picture:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3442384        859005           24.95%             8 /  1 / 288801
   M3             4356374        698226           16.03%             1 / 14 / 7103
   M4             3350621        625798           18.68%             7 /  2 / 189879
   M6             2259937        455400           20.15%             8 /  1 / 155432
   Total         18758130       3064706           16.34%            26 / 40 / 652163

The layers are 16% used overall, and 97% of the overflow is horizontal. The
tile's abstract blocks M1 to M6 over its whole area, so nothing crosses a
tile from east to west below M7, and M7 runs north to south. Nets from the
tiles' east pins (status counters, configuration) and the trim data buses
that must cross a column therefore have only the band under the tiles, 88 um
tall, and the first pass routes them through the tiles instead, where the
horizontal capacity is 0. The vertical overflow sits in the
9.7 um channels beside the trim SRAMs and in the strips below them, where the
SRAMs' 267 pins and the region logic meet. With no layer adjustment the
vertical overflow falls to 3,138 and the horizontal overflow stays at
622,241. Adding M1 for signals made the total worse (672,352). The congestion is set by the
floorplan: the tiles need horizontal routing resources of the top above M6,
or the column buses a path that does not cross a tile.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - placed
     - after clock tree
   * - WNS at SS (ps)
     - -497
     - -1,189
     - -919
   * - TNS at SS (ps)
     - -2,964,989
     - -2,607,004
     - -3,460,796
   * - worst hold at FF (ps)
     - -17.3
     - -12.4
     - -177
   * - clocks
     - ideal
     - ideal
     - propagated, mean 748 ps
   * - cell area with taps (um2)
     - 10,068
     - 9,939
     - 11,789

The placed figures are in the functional mode with ideal clocks. After the
tree they are in the flow's mode with scan_en and test_mode set false, with
propagated clocks and placement parasitics.

Not run or not checked: detailed routing, the GDS and its merge with the tile
and SRAM views, the hand-off views, the drop analysis under the power virus,
and sign-off. The GDS merge was tried on a placed layout only, where the
SRAMs and the tile stayed empty as intended. The tile's routed GDS does not
exist yet, and the tile now being built is 139.9 um tall, not the 140.4 um of
the abstract that this top was floorplanned with. The drop analysis was tried
on a placed layout with a uniform activity and a stand-in tile power, which
gave 4.26% on VDD at the queue SRAMs. That figure is not a result.
