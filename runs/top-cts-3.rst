top-cts-3 to top-cts-9: clock gates and macros on the top's tree
================================================================

The clock tree of top-place-7 went through seven runs before one reached the
route. Setup and hold below are at SS and FF with propagated clocks and
placement parasitics, read after the tree and the macro taps and before any
repair, except where the table says otherwise.

top-cts-3 showed the cause of most of the hold misses. A clock gate of a
region stood in the region's fence below its SRAM, while the registers it
gates stand in the band as members of the column chains. The gate drove them
through 220 ps of wire and a subtree of its own:

.. code-block:: text

   222.91  939.93 ^ g_column[6].u_region/u_static_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
     1.05 1234.30 ^ g_column[6].u_region/bus_window_out[6]$_SDFF_PN0_/CLK
                   -485.60   slack (VIOLATED)

Every gate now moves to the centre of its registers before the tree is
built, and leaves its fence where that centre lies outside it (26 gates).
In top-cts-4 the gates at their registers still took 227 ps to drive their
subtrees, and the hit registers were clocked 400 ps after the register mean,
so the matrix inputs missed hold by 355 ps and the repair spent 16,711
buffers in the channels. The gates are now ICGx4, and after the tree each
gate whose registers are over 30 ps late is hung on a tap of the register
tree within 200 um that is as much earlier (116 gates). A first version,
which allowed a later tap when no earlier one was near, made the hit gates
worse (top-cts-5).

The macros' clock pins hang on taps chosen for their goal (the register mean
for an SRAM, the mean less the tile's 360.9 ps insertion for a tile), each
through a BUFx24 beside the pin. The wire from the tap put the tiles 35 to
270 ps behind their goal. A correction moves each macro once to a tap as much
earlier, among taps no further than its first one: with any tap allowed, a
second round hung the far tiles on the root and put them 420 ps late. Tiles
2, 3 and 4 now lie within 30 ps of their goal, tiles 0, 1 and 5 to 7 are 110
to 270 ps late, since no earlier tap lies near them.

Hold repair is held to 2% of the cells (2,208 buffers). At that limit the
repair stops with RSZ-0060, which the stage now catches (top-cts-6). The
legaliser could not place 227 of the buffers near the matrix inputs once they
were moved out of the fences (top-cts-7), nor 160 once they joined the fence
of a neighbouring member (top-cts-8). A second, wider search places them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - end
   * - top-cts-3
     - gates in the region fences
     - -569.2
     - -485.6
     - stopped in hold repair
   * - top-cts-4
     - gates at their registers, macro taps corrected
     - -482.6
     - -355.0
     - 16,711 hold buffers, hold -237.5; stopped in legalisation
   * - top-cts-5
     - ICGx4, gates re-hung, later taps allowed
     - -525.0
     - -392.1
     - stopped
   * - top-cts-6
     - gates re-hung on earlier taps only, hold buffers limited
     - -447.9
     - -233.4
     - RSZ-0060
   * - top-cts-7
     - RSZ-0060 caught
     - -439.0
     - -181.1
     - DPL-0036 (227 buffers)
   * - top-cts-8
     - repair buffers join the fence they stand in
     - -439.0
     - -181.1
     - DPL-0036 (160 buffers)
   * - top-cts-9
     - wider search on a failed legalisation
     - -439.0 (-287.1 after repair)
     - -181.1 (-200.1 after repair)
     - database written

After repair the worst setup path of top-cts-9 is the core reset of column 4,
from the time base's column register through 800 ps of buffers to the hit
registers below the SRAM, which the gated tree clocks late as well. The
worst hold paths are the matrix inputs into the hit registers, where the
repair stopped at its limit.
