Constraints
===========

Both levels are timed against ``clk`` at 1000 ps in functional mode and at
10000 ps in shift mode, at the SS corner for setup and the FF corner for hold.
The constraints are in ps and fF. Each level has one SDC that serves the flow
and both sign-off modes (``constraints/tile/manor_tile.sdc`` for the
partition, ``constraints/top/manor_tp.sdc`` for the top).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 1000 ps (``func`` and the flow), 10000 ps (``shift``)
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - derates
     - 0.95 early and 1.05 late, on cell and net delays
   * - drivers
     - BUFx4_ASAP7_75t_R on every input, ``clk`` included
   * - loads
     - 10 fF on every output
   * - ``hclk`` period (top)
     - 4000 ps (``func`` and the flow), 10000 ps (``shift``)
   * - derates on the SRAMs (top)
     - 0.90 early and 1.10 late on cell delays, because both macros have a
       typical view only

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, and in
``shift`` at 1. The flow reads the SDC with both left free, so that the shift
paths get their hold repair with the functional ones. Because the scan
enable switches only in shift mode, the flow gives paths from ``scan_en`` a
multicycle of ten cycles, which is the shift period. Without it the flow
holds the 7,700-pin scan enable net to 1000 ps. The timing views of the
partition are written without the input drivers, because
``write_timing_model`` would add the driver's delay to every arc, and with
both test inputs free and no multicycle, so that the top times the scan arcs
itself.

Port budgets
------------

Every input and output of the partition is registered inside, so each budget
splits one register-to-register path between the levels. The delay given is
the share of the 1000 ps period taken outside the partition, counted from the
mean clock arrival at the partition's registers. The partition keeps the
period less that share and the 30 ps of uncertainty. Every minimum delay is
0 ps. The same budgets apply in ``shift``, where they are easily met.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - edge
     - outside
     - inside
     - reason
   * - tile
     - ``in_valid``, ``in_hit``
     - west
     - 450 ps in
     - 520 ps
     - trim SRAM clock to output (about 240 ps with the 10% derate of a
       typical-only view), the region's lane multiplexer and the wire across
       the channel
   * - tile
     - ``in_ready``, ``in_stall``
     - west
     - 350 ps out
     - 620 ps
     - the region's ``mx_ack`` register and its stall credit logic
   * - tile
     - ``out_valid``, ``out_cluster``, ``out_time``, ``out_mark``
     - south
     - 400 ps out
     - 570 ps
     - the 46 um link to the first merge node and its queue write
   * - tile
     - ``out_ready``
     - south
     - 300 ps in
     - 670 ps
     - a registered ready of the merge node over the same link
   * - tile
     - ``time_now``, ``cfg_*``, ``rst_n``
     - east
     - 300 ps in
     - 670 ps
     - registers of the time base, the configuration bus and the reset
       pipeline in the tile's column
   * - tile
     - ``stat_*``
     - east
     - 350 ps out
     - 620 ps
     - the counter read multiplexer in front of a configuration register
   * - tile
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - 300 ps in and out
     - 670 ps
     - the top's chain registers and the buffered test inputs
   * - top
     - ``mx_valid``, ``mx_hit``
     - north
     - 650 ps in
     - 320 ps
     - the matrix's end-of-column buses; inside, the port buffer and the
       wire down the channel to the trim SRAM address and the hit register
   * - top
     - ``mx_ack``
     - north
     - 650 ps out
     - 320 ps
     - the same buses back to the matrix; ``mx_ack`` leaves straight from
       its register in the channel
   * - top
     - ``cl_ready``
     - south
     - 450 ps in
     - 520 ps
     - the serializers' ready; inside, the skid buffer of the output queue
   * - top
     - ``cl_valid``, ``cl_data``
     - south
     - 450 ps out
     - 520 ps
     - registers of the output queue between the queue SRAMs, above the pins
   * - top
     - AHB-Lite inputs and outputs
     - west
     - 2000 ps in and out against ``hclk``
     - 1970 ps
     - half of the 4000 ps fabric period, as the fabric's own budget
   * - top
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 300 ps in and out
     - 670 ps
     - chain 9 is timed against ``hclk``, the others against ``clk``

In ``shift`` every port of the top is held to 3000 ps in and out against the
10000 ps clocks, and ``rst_n`` and ``hresetn`` become ordinary inputs, because
``test_mode`` bypasses the reset synchronisers.

Exceptions of the top
---------------------

``clk`` and ``hclk`` are asynchronous. Every path from a register of one to
the other is bounded by ``set_max_delay -ignore_clock_latency`` at 1000 ps,
one core period, and no path between them has a hold check. The bound starts
at the registers, not at the clock: in ``shift`` the tester drives ``rst_n``
to registers of both clocks through the synchronisers' bypasses, and a bound
from the clock also held that pin's 3000 ps tester budget to 1000 ps (setup
-4.13 ns and recovery -3.52 ns at SS in ``top-signoff-3``), a fault of the
constraint, not of the design; with the bound at the registers the pin keeps
the shift period. The request of the register handshake passes through
``u_config``'s ``sync_2ff`` (``u_sync``) and the acknowledge through ``u_ahb``'s
``sync_2ff_noreset`` (``u_core_state_sync``), and the address and data beside
them are held until the acknowledge, so the bound keeps the held data ahead of its request at the
far side. In ``func`` the asynchronous resets are bounded the same way from
their pins, ``rst_n`` at 1000 ps and ``hresetn`` at 2000 ps, without a hold
check, because each reaches only the flops of ``reset_sync``.
