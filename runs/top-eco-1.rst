top-eco-1: repair on the extraction of top-route-7 (stopped)
============================================================

The ECO stage of commit 3c6bd17 (``flow/top/eco.tcl``, ``make top-eco
THREADS=8 TOP_ROUTE_THREADS=8``) on ``route.odb`` and ``route.spef`` of
``top-route-7``: repair of slew, setup in the functional mode on the worst 5%
of the failing endpoints, then hold in the flow's mode with hold buffers held
to 10% of the cells. It was stopped with a kill signal during the hold repair, 42 min
in, once its log showed that the hold misses came from the clock tree.

- repair of slew: 870 slew misses, 174 cells resized, 831 buffers;
- setup, functional mode, SS: -433.4 ps at the start (6,105 failing
  endpoints, the worst at a clock gate's enable in ``u_config``), -287.8 ps
  once the worst endpoint, the address of column 0's trim SRAM, could be
  improved no further;
- hold, flow mode, FF: -159.3 ps and -278.0 ns at the start (10,173 failing
  endpoints); after 11,852 hold buffers the total was -77.0 ns, but the worst
  endpoint, ``g_column[7].u_region/in_ready_q`` (the tile's ``in_ready``
  output), stayed at -160.6 ps through the whole repair.

Cause, read on the same extraction (SS, functional mode): the tiles' pins
came out at 286 to 397 ps, against 436 to 468 ps on the tree stage's
placement estimate, so the tiles' flops (pin plus the tile's 362.4 ps) sat at
649 to 760 ps, while the registers of the top sat at 782 (5%), 858 (50%) and
913 ps (95%), up to 1,007 ps in ``u_time``. The routed trunks to the tiles
are faster than the tree stage's estimate, which counts every clock wire as
M5, and the routed leaves slower: one leaf of ``u_time``
(``clkbuf_leaf_30_clk_regs``, 12 sinks) costs 229 ps at SS behind a repair
buffer that drives a long wire. A tile output therefore launches 100 to
200 ps before the region register that captures it. Hold buffers on the
data paths cannot mend a miss of that size without breaking setup, so the
ECO stage now balances the tree on the extraction before it repairs
(``top-eco-2``).

Calibration, read afterwards on ``route.odb`` (an OpenROAD session outside
the flow, SS, functional mode, register arrivals on ``clk`` at 0, 5, 50, 95
and 100%, then the tiles' pin arrivals of columns 0 to 7, in ps):

.. list-table::
   :header-rows: 1

   * - parasitics
     - registers
     - tiles' pins
   * - extraction (``route.spef``)
     - 765 782 860 914 1007
     - 292 322 372 397 394 368 324 286
   * - placement estimate, clock wires as M5 (the tree stage's)
     - 757 792 809 836 893
     - 447 441 456 436 459 478 462 442
   * - placement estimate, clock wires as M6
     - 711 738 767 798 850
     - 408 411 437 429 450 458 432 403
   * - placement estimate, clock wires as M7
     - 674 700 735 763 805
     - 384 390 418 413 431 436 408 379

No one wire layer reproduces the extraction: the routed register leaves are
slower than the M5 estimate (median 860 against 809 ps) and the routed
trunks to the outer tiles far faster (286 against 442 ps in column 7), while
the estimate had balanced all eight trunks to within 42 ps. A tree balanced
on placement estimates therefore needs a second balance on the extraction,
which the ECO stage now does.
