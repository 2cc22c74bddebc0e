top-place-7: a register stage in every column
=============================================

The two worst path groups of top-place-6 were chains that ran through several
columns as wires. The configuration bus was registered in columns 0 and 4
only, and the trim read-back took four columns' SRAM words to one capture
register in the middle of each half:

.. code-block:: text

   g_column[0].u_region/bus_max_age_out[12]  ->  g_column[2].u_tile     -550.80 slack (VIOLATED)
   g_column[1].u_region/trim_read_strobe     ->  g_readback[0].u_readback/word[0]
                                                                        -414.30 slack (VIOLATED)

A check of four rip-up passes on the layout of top-place-6 also named the bus
as the cause of its unconverged global route. The repair had built one
buffer tree for each field of the bus over columns 4 to 7, and the buffers
that drive the pins of two tiles were held in the fence east of one of them,
so that 10,000 gcells of zero capacity over the tiles carried its branches
(overflow 89,907 after four passes, 48,005 of it on M2).

The RTL now registers the bus in every column (design review C8) and passes
the read-back along a 128-bit chain through the columns (C9). A trim read of
column c reaches the configuration block 2 c + 5 cycles after its start, so
the configuration now waits 24 cycles for a slow access. The bench of the
time failed when the wait was cut to 14 cycles (a read of column 6 returned
zeros) and passed at 16, since it read no trim word from column 7. A read of
column 7 added to ``ahb`` since then fails at 17 cycles and passes at 18. Synthesis gave
77,735 cells, against 65,092 before.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-6
     - top-place-7
   * - WNS at SS (ps)
     - -550.8
     - -145.0
   * - TNS at SS (ps)
     - -420,216
     - -19,127
   * - worst hold at FF (ps)
     - -13.1
     - -13.4
   * - global route overflow after four passes
     - 89,907
     - 67,258
   * - cell area (um2)
     - 121,900
     - 122,854

The worst paths left are the core reset of column 6, one time-base register
that now also resets about 350 bus and read-back registers, and the counter
select of column 4, which runs from its register in the band to the counter
multiplexer below the SRAM and back (-139.7 ps). Before legalisation 23,704
cells stood on the wrong side of a fence and were moved, which took the
counter path from +86.6 ps after global placement to -626.6 ps before the
repair.
