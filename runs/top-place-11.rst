top-place-11: the queue over its SRAMs, the channel between them free (trial)
=============================================================================

A trial of the placement, tree and global route stages, run beside the route
of ``top-route-5`` and then adopted. Its scripts are on the branch
``trial-cts-balance`` (commit f61ea24, ``flow/top/global_place.tcl``,
``flow/top/cts.tcl``, ``flow/top/balance.tcl``); ``top-place-12`` is on the
branch ``trial-sram-inputs`` (commit 1c12105).

What changed against top-place-9
--------------------------------

The global route of ``top-cts-13`` ended with an overflow of 83 after 50
passes, all at the queue SRAMs, and detailed routing of ``top-route-4``
stalled there. Both SRAMs have 210 pins each on M4 at 0.144 um, on the edges
that face the 9.8 um channel between them, and that channel also held the
queue's logic, its two MBIST engines and the tie cells of the write masks.

* The channel holds no cell (an exclusive fence with no member, set after
  global placement, since the placer stops on a region with nothing to place,
  GPL-0304).
* The queue's fence stands over both SRAMs and the channel, 26.4 um wide and
  28.6 um high (y 37.3 to 66.0 um), at 40% (2,476 cells, 312 um2), and takes
  the buffers of the ``cl_*`` ports and of ``rst_n``, whose pins lie under
  the SRAMs, and the 128 tie cells of the write masks.
* Every net from a band MBIST engine into its region (112 nets) is held
  through timing-driven global placement, since the placer's repair stopped
  on column 0's busy flag (RSZ-2008), as it had on the data polarity.
* The tree is the trial tree of ``top-cts-13`` with the pad buffer counted as
  28 ps instead of 20 ps (``top-cts-14``).

Figures
-------

Placement (SS, placement parasitics, ideal clocks), clk group:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-9
     - top-place-11
     - top-place-12
   * - WNS (ps)
     - -93.6 (matrix input into trim SRAM 2)
     - -130.5 (matrix input into trim SRAM 2)
     - -119.9 (merge pair 2), -118.8 on the matrix inputs
   * - TNS (ns)
     - -7.4
     - -41.0
     - -45.2
   * - design area (um2)
     - 123,132
     - 123,129
     - 123,128

``top-place-12`` moves the ten cells that drive each trim SRAM's address and
enables into the column's channel fence after global placement (with them in
the fence before it, the placer diverged, GPL-0307). The worst matrix input
path still ends in a 72.6 ps wire from the address gate to the SRAM pin
(29.6 fF), since the channel fence reaches 56 um below the SRAM; neither trial
reaches the -50 ps aim.

Tree (``top-cts-14``), register arrivals on clk at SS in ps (percentiles 0,
10, 50, 90, 95 and 100) and the tiles' pin arrivals:

.. code-block:: text

   before balance    615 659 687 744 783 808   tiles 453 360 297 229 232 296 389 446
   round 1 (599)     728 767 786 802 807 820   tiles 445 437 423 404 407 422 442 439
   round 2 (393)     754 782 797 809 814 820   tiles 445 437 447 428 431 446 442 439
   round 3 (221)     759 789 800 811 815 820   tiles 445 437 447 428 431 446 442 439
   after legalising  761 794 809 825 832 871   tiles 447 441 453 436 458 468 461 441

The tiles' flops (pin plus 362.4 ps) sit at 798 to 830 ps, against the
registers' median of 809 ps; in ``top-cts-13`` the registers spread from 796
to 942 ps. After setup repair (251 resizes, 241 of them VT swaps off the
held tree) and hold repair (2,295 buffers, the cap), at SS and FF on
placement parasitics: clk WNS -235.7 ps (a matrix input into trim SRAM 5),
hold -79.4 ps against -100.5 in ``top-cts-13``, hold TNS -44.7 ns against
-94.8. The flow's mode shows -408.3 ps on ``scan_en`` into ``u_ahb``, a path
that only the flow's mode times. Area 124,341 um2.

Global route (``top-groute-14``): no overflow after 12 of the 50 passes
allowed (``top-groute-13``: 83 after 50), 2,139,903 um of wire, 15 min 52 s.
No antenna violation after repair. Timing on the global route's parasitics in
the functional mode, read from the saved database by a session of its own:

.. code-block:: text

   setup WNS  -442.05 ps   u_merge/g_pair[2].u_node/a0_before_b0 (SS)
   setup TNS  -707.9 ns
   hold WNS   -394.82 ps   u_time/column_block[0] SI, from column 1's counter (FF)
   hold TNS   -133.4 ns

Cause of the worst hold miss
----------------------------

The capture flop ``u_time/column_block[0]`` and two other ``u_time`` flops
at x 141 um hang on the leaf buffer ``clkbuf_leaf_30_clk_regs`` at x 264 um,
124 um away across tile 1, so the routed leaf wire adds 221 ps with 666 ps of
slew. In this global route 98 clock nets have a sink more than 60 um from
their driver (239 sinks), and 83 nets (224 sinks) in the global route of
``top-cts-10`` that ``top-route-5`` routes. Some are trunk and repeater nets,
which are long by design; the leaf nets among them are the ones to fix, by
hanging each far sink on the nearest leaf of a like arrival after the last
legalisation, as the tree stage already does for late clock gates.

top-cts-15: far leaf registers rehung
--------------------------------------

After the balance, every register more than 40 um from its leaf buffer moves
to the leaf of the nearest like arrival within 40 um, among the tree's leaf
buffers that hang on the port through buffers alone (branch commit a6600f8).
A first try that also took clock gates, the SRAMs' own clock buffers and the
balance chains as leaves moved 76 sinks and took the tiles' pins about 230 ps
later; it was stopped and narrowed. The narrowed step moved 44 registers,
among them the three ``u_time`` flops of the worst hold path, and left the
register and tile arrivals as they were (754 to 871 ps; tiles 436 to 468 ps).

After the repairs, on placement parasitics: hold -50.9 ps (inside merge
pair 1) against -79.4 ps in ``top-cts-14``, hold TNS -44.5 ns, clk WNS
-235.7 ps (the matrix input into trim SRAM 5), 220 VT swaps off the held
tree, 2,295 hold buffers (the cap), area 124,341 um2. Its global route, ``top-groute-15``,
follows.

top-groute-15
-------------

The global route of ``top-cts-15`` converges like ``top-groute-14`` (no
overflow after 11 passes). Before the electrical repair, in the flow's
mode, hold is -138.1 ps against -377.5 ps in ``top-groute-14``; the repair
(892 buffers in 540 nets) and the legalisation after it take it to
-243.2 ps. On the saved database in the functional mode:

.. code-block:: text

   setup WNS  -504.48 ps   u_merge/g_pair[2].u_node/a0_before_b1 (SS)
   setup TNS  -637.8 ns
   hold WNS   -243.18 ps   g_column[3].u_region/counter_out[15] SI (FF)
   hold TNS   -118.9 ns

The worst setup paths are inside merge pair 2, the matrix inputs of column
0 and the enables of ``u_config``'s register clock gates; the worst hold
paths are the scan links inside region 3 and merge pair 1. Area 124,528 um2.
This is the database that ``top-route-6`` routes.

Adoption
--------

The placement change does what it was for: the global route converges where
``top-groute-13`` did not. The trial was merged into the main branch for the
next route, ``top-route-6``, since ``top-route-5`` on the old placement was
lost (``runs/top-route-5.rst``). Placed setup is worse than ``top-place-9``
on the matrix inputs and in merge pair 2, which stays open against the
placed -50 ps aim.
