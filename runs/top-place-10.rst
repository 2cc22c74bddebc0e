top-place-10 and 11: matrix logic in the channel (trials, not adopted)
======================================================================

The worst paths of top-place-9 ran from the matrix ports on the north edge
down to the region's logic in the band and back up to the trim sram's
address pins:

.. code-block:: text

   mx_hit[84] (input port clocked by clk)  ->  g_column[2].u_region/u_sram/u_ram   -93.55 slack (VIOLATED)

A trial of the placement stage, run apart from the flow's own database,
also put into each column's channel fence the logic between the matrix
ports and the sram's address, enable and write pins, found by walking back
from those pins to the registers and ports that feed them (58 cells a
column beside the 42 port buffers). The address paths then met, but the
paths from the same ports to the hit registers, which stayed in the band,
took their place:

.. code-block:: text

   650.00  650.00 v input external delay
   142.14  960.66 v g_column[5].u_region/place28955/Y (BUFx12f_ASAP7_75t_L)
   101.10 1061.76 v g_column[5].u_region/_2522_/Y (AND2x4_ASAP7_75t_L)
                               -123.03   slack (VIOLATED)

The matrix inputs leave 320 ps after their 650 ps budget, which is not
enough to reach the band.

A second trial (top-place-11) also put in the channel everything from the
matrix ports forward to their first registers, those registers included
(181 cells a column). Its first legalisation failed on five of the repair's
long-wire buffers of column 0 (DPL-0036), so that trial's placement stage
also took the flow's second, wider search. The address paths came back
worst:

.. code-block:: text

   mx_hit[89] (input port clocked by clk)  ->  g_column[2].u_region/u_sram/u_ram   -333.41 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-9
     - top-place-10
     - top-place-11
   * - WNS at SS (ps)
     - -93.6
     - -123.0
     - -333.4
   * - TNS at SS (ps)
     - -7,428
     - -2,228
     - -2,900
   * - worst hold (ps)
     - -1.5
     - -12.9
     - -10.9

Neither trial was adopted. The route of the top (top-route-3) runs on
top-place-9, and global routing was not checked on either trial. Which
cells of the address and hit paths the placer puts where in the channel, and
why column 2 came out so much worse than the others, was not examined.
