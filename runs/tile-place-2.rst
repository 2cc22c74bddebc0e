tile-place-2: fence for the front and correction
================================================

In tile-place-1 the hit pins on the upper west edge did not hold the front
and the correction beside them: the correction stages went to the
south-west corner, 110 um from their pins. This run adds a fence at the
north-west corner of the core for the cells of ``u_front`` and
``u_correct``, 30% of the core wide and tall enough for half density
(514 um2, 54% full after the scan swap). The rest of the flow is unchanged,
on a later revision of the RTL: 44,985 synthesised cells (6,279 um2, 22% LVT),
7,617 scan flops in four chains of 1,902 to 1,905, and 45,752 placed cells on
a die of 88.1 x 139.3 um.

.. list-table:: Unit centres after global placement (um)
   :header-rows: 1

   * - unit
     - tile-place-1
     - tile-place-2
   * - ``u_front``
     - 21, 59
     - 14, 122
   * - ``u_correct``
     - 8, 18
     - 12, 128
   * - ``u_cluster``
     - 26, 80
     - 25, 74
   * - ``u_close``
     - 57, 103
     - 58, 100
   * - ``u_reorder``
     - 61, 39
     - 61, 40
   * - ``u_status``
     - 82, 73
     - 80, 75

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-1
     - tile-place-2
   * - WNS at SS (ps)
     - +0.2
     - +2.4
   * - TNS at SS (ps)
     - 0
     - 0
   * - hold at FF, ideal clocks (ps)
     - +7.6
     - +6.8
   * - routing overflow at global placement
     - 10.1 (0.3% of tiles)
     - 15.6 (0.6% of tiles)
   * - cell area (um2)
     - 7,141
     - 7,040

The fence costs some congestion at its edge but leaves timing and area as
they were, so it stays. The close and divider still sit east of the slot
array rather than below it, because the counters and the configuration enter
on the east edge. The clock tree, hold repair and routing were not run, and
the congestion figure comes from the placer's own estimate.

.. list-table:: Stage times with four threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis (ORFS, Yosys and ABC)
     - 2 min 41 s
   * - floorplan, power grid, scan swap
     - about 1 min
   * - global placement, chains, port buffers, ``repair_design``
     - 8 min 45 s
   * - detailed placement and ``repair_timing``
     - 1 min 9 s
   * - abstract and three timing views
     - 40 s

``signoff run --early`` on this database passed lock, placement (taps),
sdc, constrained and exceptions in both modes. The chain trace of
``scripts/scan_chains.tcl`` found the four chains whole, 7,617 flops in all.

tile-place-3 repeated the flow unchanged on the next revision of the RTL
(45,243 synthesised cells, 7,629 scan flops, die 88.1 x 140.4 um). It placed
46,286 cells at +1.2 ps of setup slack and +5.6 ps of hold, with an overflow
of 6.7 (0.3% of tiles), and its views are the ones in the build.
