top-place-4 to top-place-6: keeping the north of the strip free of crossing nets
===================================================================================

The global route of top-route-1 did not converge. A check of three rip-up
passes on the layout of top-place-3 (``global_route -congestion_iterations 3
-allow_congestion``, the route stage's layers and adjustment) gave 543,118
of overflow, all of it in gcells of zero capacity: over the tiles and the
trim SRAMs, between y = 100 and 220 um. The nets named there were those of
the read-back (5,302 entries), the configuration crossing, the counters from
the tiles' east pins and the repair buffers on them. Their cells stood in
the channels beside the SRAMs, and most of them between the tiles in the
north of the strip. A net whose ends lie there on either side of a tile has
to leave its bounding box by the tile's height to find a horizontal layer,
which the router's rip-up does not reach in the passes it has.

Two faults came to light on the way. Synthesis had merged the time base's
column registers (one ``column_rst_n`` and one 20-bit ``column_time`` for
all eight columns), because the keep attribute named ``tp_time`` while
synthesis calls the module ``tp_time$manor_tp.u_time``. With the pattern the
top has 8 copies of each column register. And the tile's chains left the top
on the west edge, so tile 7's ``scan_out`` ran the length of the strip
(-368.6 ps in top-place-3); ``scan_in[c]`` and ``scan_out[c]`` now leave on
the south edge under tile c.

Fences in the north
-------------------

Exclusive fences beside each SRAM now hold only the cells at the pins that
face the channel: west of a tile the cells at the SRAM's pins, the matrix
port buffers and the cells at the tile's ``in_*`` pins, east of it the cells
at the tile's other pins. The global placer did not accept them:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    -0.483 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

The first came from placement blockages, which the placer counted as fixed
area inside every fence. The second came with the fences alone, exclusive or
inclusive, whose members filled 2% of them. The fences are therefore made
after global placement, and before legalisation every cell outside its fence
is put on a random row at the band's top and every member outside its box at
a random point inside it, since the legaliser had taken over 30 minutes to
search the channels out alone.

top-place-4 had the channel fences only. Placed timing improved, with TNS
from -466 ns to -5.0 ns, but the overflow fell only to 491,662, now mostly
from cells below the SRAMs between the tiles. top-place-5 added an exclusive
fence there for each region's own logic. Its overflow is a third of that,
but the region logic, moved there after global placement, stretched the
counter chain, which ran through four columns as wires:

.. code-block:: text

   g_column[0].u_region/bus_counter_index_out[2]  ->  g_column[3].u_region/_0796_
   -> g_column[2].u_region/_0808_ -> g_column[1].u_region/_0808_
   -> g_column[0].u_region/counter_out[13]       -1592.80 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4
     - top-place-5
   * - fences in the north
     - region logic, inclusive
     - channel pins, exclusive
     - channel pins and the region's logic below its SRAM, exclusive
   * - WNS at SS (ps)
     - -368.6
     - -226.4
     - -1,592.8
   * - TNS at SS (ps)
     - -466,299
     - -4,985
     - -861,975
   * - worst hold at FF (ps)
     - -13.1
     - -6.0
     - -4.9
   * - overflow after 3 rip-up passes
     - 543,118
     - 491,662
     - 168,621
   * - legalised wirelength (um)
     - 
     - 1,389,887
     - 1,893,917

Both runs are judged at placement with ideal clocks, in the flow's mode. The
clock tree of top-place-4 was started and stopped when the route check came
back. The counter chain and its select are now registered in every column
(design review C6). The remaining overflow of top-place-5 is on the
column-to-column chains of the region logic (counter, configuration bus,
idle and MBIST start), whose registers sit below the SRAMs with the rest of
the region, so both ends of each link lie north of the band. Those
registers belong in the band, and the fences belong in global placement
itself rather than after it. Given up to 30 rip-up passes, the global route of top-place-5
converged after 13, in 11 minutes 48 seconds, so the floorplan with the
region logic held below its SRAM is routable:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3516682        871624           24.79%             0 /  0 /  0
   M4             3421699        708879           20.72%             0 /  0 /  0
   M6             2300232        436867           18.99%             0 /  0 /  0
   Total         19108517       3863209           20.22%             0 /  0 /  0

top-place-6
-----------

The next run put the fences into global placement in a form the placer
accepts: an inclusive fence for each column over the space below its SRAM
and the channel beside it, holding the region's logic but not the registers
of the column-to-column chains (``*_out*``), which the placer then puts in
the band. After global placement the column fences become exclusive, with
the cells at the SRAM's pins and the tile's west pins added, and the
channels east of the tiles get their fences. The same synthesis now has the
counter chain registered in every column. The repair after legalisation
left new buffers in the fences and over the macros, which the legaliser
could not place within its displacement limit (DPL-0036), so every
legalisation of the top now starts by moving cells to their side of the
fences (``flow/top/fences.tcl``).

.. code-block:: text

   fences: 14937 cells moved to their side of the fences
   final | 50 | 3744 | 208 | 14 | 238 | +0.1% | -354.878 | ...
   fences: 156 cells moved to their side of the fences
   worst slack max -550.80
   tns max -420215.97
   worst slack min -13.05

The worst paths now run from the configuration bus register of column 0
into the ``cfg_*`` pins of tiles 2 and 3 and into the bus register of
column 4. The bus is registered once in each half of the strip, so its
static fields reach the other three columns of the half as wires, here
about 300 um with 240 to 300 ps wire segments between the repair buffers
that the fence moves displaced. Next come the read strobes of the trim
read-back (-414 ps). The static fields change only while every region is
disabled and the block is idle, but no exception is taken for them without
a proof. A register stage in every column, as for the counter chain,
would need the update pulse and the trim pulses to stay aligned with it,
which the read-back and trim write rely on, so it is an RTL change that was
not made in this run. The placement moves of ``fences.tcl`` also cost
wirelength (legalised HPWL rose by 45% in top-place-5), so fences that the
global placer keeps exclusive itself would do better.

A global route of this placement with up to 30 rip-up passes had not
converged when it was stopped in its 18th pass, after 24 minutes; its
overflow was not printed. Whether the chain registers in the band or the
displaced repair buffers hold it up was not examined.
