top-place-1: first placement of the top on its floorplan
=========================================================

The top was synthesised with the tile as a black box, then floorplanned,
gridded, scanned and placed by the scripts in ``flow/top`` with the tile's
abstract (88.1 x 139.3 um) and its slow, typical and fast views written from
the placed tile (those views come from a tile revision of the same size, a
few minutes newer than the abstract). The layout was legalised by the
detailed placement of ``flow/top/place.tcl`` without its timing repair.
Timing is from placement parasitics with ideal clocks.

The first netlist did not load in OpenROAD. Yosys kept the default of
``SLOTS`` on each black-box instance of the tile, and the netlist reader
stops at a parameter on a macro:

.. code-block:: text

   [ERROR STA-0171] build/manor_tp/synth.v line 15556, syntax error

The synthesis hook ``flow/top/synth_canonicalize.tcl`` now removes the
parameter from ``manor_tile`` cells. Two more faults showed on the way to a
legal placement. OpenROAD keeps every cell outside a fence that is not a
member, so the port buffers of the matrix and AHB pins could not enter the
channels and the west end (DPL-0036 on ``input477`` and others). Each fence now
takes the buffers of its own ports, and ``buffer_ports`` runs before the
fences are made. Repair buffers on nets that cross a tile start inside the
tile and need up to 92 um to leave it, so detailed placement allows 60 um
across and 100 um up or down.

The floorplan came out as derived from the synthesised area:

.. code-block:: text

   floorplan: core 1015.96 x 224.37 um, column pitch 124.288 um, macros 110022 um2, cells 8456 um2, utilization 52.0%
   scan: chain 8 on clk, 10577 flops
   scan: chain 9 on hclk, 92 flops

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - top-place-1
   * - top cells of its own (synthesis)
     - 12,000
     - 57,054
   * - standard-cell area after synthesis (um2)
     -
     - 7,678
   * - tile size (um)
     - 60 x 96
     - 88.1 x 139.3
   * - core (um)
     - 780 x 150
     - 1016.0 x 224.4 (4.5 to 1)
   * - placed cells and their area with taps (um2)
     -
     - 64,913, 10,068
   * - utilization, placed
     - 52%
     - 52.7%
   * - channels (um)
     - at most 10
     - 9.68 to 9.76
   * - WNS at SS, ``func``, no timing repair (ps)
     - 0
     - -497
   * - TNS at SS, ``func``, no timing repair (ps)
     - 0
     - -2,964,989 (9,531 endpoints)
   * - worst hold at FF, ideal clocks (ps)
     -
     - -17.3 (36 endpoints)

The check ``scripts/check_floorplan.tcl`` passes on the legalised layout:
utilization, keep-outs, pin sides, the matrix pins of each region above its
own channel, macro orientation, channel widths, layers and all ten chains.

The failing endpoints at SS fall into four groups, none of which placement can
remove:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - cause
   * - ``u_merge`` nodes
     - 8,680
     - -449
     - about 20 levels from ``read_bank`` to ``in_ready`` and ``out_word``
       inside each node
   * - MBIST engines
     - 53
     - -497
     - ``start`` and the column resets reach every engine in one cycle from
       the west end and from ``u_time``, 900 um away at most
   * - trim SRAM write data
     - 308
     - -456
     - ``trim_data`` is broadcast from ``u_config`` to every column's SRAM
       with no register on the way
   * - the rest (regions, read-back, queue, ``mx_ack``)
     - 490
     - -281
     - wire and sizing; ``mx_ack`` misses by 13 to 62 ps with an unsized
       inverter after its register

The merge depth, the MBIST start and the trim write data need a register
stage or less logic in the RTL. For the column resets, the registers of each
column's time base, reset and stall guard now have a fence in the channel
east of their tile (from the next run). Timing repair, the clock tree and
routing were not run on this layout. In the flow's own mode the tile's
``scan_en`` pin needs almost 2 ns of setup in the tile's views, which gives the
flow a WNS of -2,558 ps; the functional mode holds ``scan_en`` low and does not
see it.
