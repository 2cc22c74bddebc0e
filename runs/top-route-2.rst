top-route-2: why the top's global route did not converge
=========================================================

The route stage of top-cts-9 was still in global routing after 115 minutes,
at pass 19 of 50, with each pass slower than the one before. A check of four
passes on the same database had not ended after 85 minutes. Its log shows the
cause of the second stall:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 3/4
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_column\[5\].u_region\/trim_clock
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_merge/u_root/g_input\[0\].g_bank\[0\].g_entry\[1\].entry_clock
   [INFO GRT-0102] Start extra iteration 1/4

When overflow is left after its passes, the global router takes the clock
tree's spacing rule off two or three nets and starts its passes again. The
tree had given the rule to 337 nets. With the rule taken off every net
first, the same four-pass check ended in 3 minutes with 99,444 of overflow
after two passes.

Where the overflow lies
-----------------------

The congestion report of that check puts the overflow in two places. Most of
it is vertical, at 28 to 32 tracks against 27 per gcell, in the 12 um
around the band's top edge below each column channel (x 139 to 175 um for
column 1). The rest is horizontal over the tiles, where the tiles' obstructions
on M1 to M6 leave no horizontal track at all.

.. code-block:: text

   overflow by 25 x 10 um bin, x = 125 .. 175 um
    100      21   25   17
     90     895 1334   92
     80      77   48    0

Each column channel is where every net between the region's logic, its
sram, the tile's west and east pins and the band crosses the band's top
edge. The merge nodes had been fenced at the centroid of their inputs, and
the centroid of two neighbouring tiles is the channel between them, so each
of the seven nodes (about 1,100 um2 of cells at half density) stood right
under a channel. Below column 1 the band was 50 to 113% full:

.. code-block:: text

   cell density (%) by 5 um bin, x = 135 .. 170 um
     90    17  71  32  53  65  64  51
     85    66  85  44  22  44  52  41
     80    86  80  41  28  37  57  54

The 831 nets that run from one side of a tile to the other with every pin
above the band (the configuration fields of each column, which go both to
the tile's east pins and to the next column) were routed over the tiles,
where the only way is through zero-capacity gcells, since the way round led
through the same channels.

Changes
-------

* The route stage takes the spacing rule off the clock nets before global
  routing.
* Each merge node now stands under the tile next to its channel, on the side
  of the node it feeds, and the root west of the output queue. A check of two
  passes on the layout that this alone gave (top-place-8, placed WNS -311.4
  ps) still had 90,088 of overflow, with the same 770 to 1,526 per bin at the
  band's top edge below each channel. The merge nodes were not the cause.
* A count on that layout found 1,449 nets that cross the band's top edge
  below column 1, 1,060 of them internal to the region, whose logic stood in
  the channel while the registers of its column-to-column chains stood in the
  band. Each region's logic, with its core reset register, now has a fence of
  its own in the band below its channel, at 40% density. Only the buffers of
  its matrix ports stay in the channel, and the channel east of each tile
  becomes an empty exclusive fence, so that the tile's east pins are driven
  straight from the band. The nets of the sram's pins, the tile's pins and
  the matrix ports, about 550 a channel, still cross the edge.

The run that follows from these changes is top-place-9.
