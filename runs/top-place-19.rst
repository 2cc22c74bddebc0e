top-place-19 and top-place-20: the matrix paths fenced by their pins (trials on views of the placed partition)
============================================================================================================

Both trials ran the top's placement on the netlist of commit f3dc055 (the
wrapper instance of the fabric slave's synchroniser) beside the partition's
route, so the partition's views came from its placed layout
(``make tile-views TILE_LAYOUT=build/manor_tile/place.odb``), not from its
routed one. Their figures are placement estimates at SS with ideal clocks.

Cause
-----

In ``top-place-18`` each column's channel fence held only the 42 port
buffers of its matrix ports. The hit registers, the gates that drive the trim
SRAM's address (``mx_ack ? mx_hit[10:3] : local_address``) and the
``mx_ack`` register stood in the region's fence in the band, below the
tiles, so the paths that the matrix's 650 ps budget leaves 320 ps for ran
down the tile's height and back up (-206.6 ps from ``mx_hit[6]`` into
column 0's SRAM).

top-place-19
------------

Global placement put into the channel fence (the strip between the SRAM and
the tile, and the pocket below the SRAM) the cells found by walking the
netlist from the port buffers forward to the first registers, from the
SRAM's address and enable pins back through two gates, and from the tile's
``in_hit`` and ``in_valid`` pins back to their registers (443 cells a
column). The address paths then ended at -97.9 ps after detailed placement:

.. code-block:: text

   input external delay                                  650.0
   mx_hit[43] -> input311 (BUFx2, 26.4 fF)                87.5   740.1
   g_column[1].u_region/_2240_ (OA21x2, 28.3 fF)         209.8   949.9
   wire to u_sram/u_ram/addr_in[0]                        68.1  1017.9
   required (setup 50.0)                                        920.0   -97.9

The SRAM's address, enable and clock pins stand at the north end of its
east edge (y 233.0 to 238.2 um, core top 238.7 um), but the placer put the
address gate at y 98.8 um, in the pocket below the SRAM, 135 um from its pin.
The ``mx_ack`` register, which drives more than 16 pins and so was not
reached by the walk, stood in the band at y 93.2 um (-109.5 ps into
``mx_ack[0]``).

top-place-20
------------

The port-side cells (port buffers, the forward walk from them, the walk back
from the address and enable pins, and the ``mx_ack`` register: 146 cells,
23 um2 a column) get a fence of their own, the top 30 um of the channel;
the walk back from the tile's pins (298 cells) keeps the rest of the channel
and the pocket. The trial was stopped after global placement, once the
partition's routed views were written, and the figures below are of its
global placement (``flow/top/global_place.tcl`` of the commit that adds this
record):

.. list-table::
   :header-rows: 1

   * - class (worst path, ps)
     - top-place-19, global placement
     - top-place-20, global placement
   * - matrix inputs
     - -58.0
     - +140.0
   * - SRAM address pins
     - -97.9 (detailed placement)
     - +111.9
   * - ``mx_ack`` outputs
     - -173.5
     - -79.9
   * - ``cfg_flush`` into the queue SRAM
     - -191.4
     - -164.2
   * - core reset into the merge root
     - -236.2
     - -265.1

The worst figure of both stages, the core reset into the merge root's entry
registers, runs through the ``test_mode`` net into every reset
synchroniser's bypass gate, whose slew at placement is 2 to 12.9 ns since
the net is buffered only in the tree stage (``buffer_test_mode``); the
placement estimate carries that slew into the gate's output. It is not a
finding about the placement.
