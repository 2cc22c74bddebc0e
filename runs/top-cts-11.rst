top-cts-11: trunks to the tiles and a balanced register tree (trial)
=====================================================================

A trial of the tree stage on the placement of top-place-9, run beside the
route of top-cts-10 and not adopted. Its scripts are kept on the branch
``trial-cts-balance`` (commit 8fa38f4, ``flow/top/balance.tcl`` and the
changed ``flow/top/cts.tcl``).

What changed against top-cts-10
-------------------------------

* Each tile's clock pin hangs on a trunk of its own from a root buffer beside
  the clock port: LVT BUFx24 every 100 um, up from the port and along the
  band below the tiles, instead of a tap of the register tree.
* After the tree, every node of the register tree (buffer or clock gate)
  whose latest sink is earlier than a target gets a chain of BUFx2 at its
  input, worked from the root down so that no sink passes the target. The
  target is the later of the registers' 95th percentile and the latest tile
  (pin arrival plus the tile's 362.4 ps of insertion). Three rounds, each
  measured on the last; 1,009 buffers.
* Setup and hold repair as before (hold buffers capped at 2%).

Figures
-------

Register arrivals on clk at SS, placement parasitics (percentiles 0, 10, 50,
90, 95 and 100, in ps), and the tiles' pin arrivals:

.. code-block:: text

   before balance   629 664 695 756 778 895   tiles 483 391 312 252 250 328 402 473
   balanced         796 839 877 910 917 942   tiles 498 481 504 523 533 508 510 506

The tiles' flops (pin plus 362.4 ps) now sit at 843 to 895 ps, beside the
registers' median of 877 ps, where top-cts-10 had them 42 to 319 ps off.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-10
     - top-cts-11
   * - WNS at SS, clk (ps)
     - -248.2
     - -345.1
   * - worst hold (ps), after repair
     - -241.1 (2,268 buffers)
     - -196.8 (2,290 buffers, the cap)
   * - worst hold before hold repair (ps)
     - not recorded
     - -127.7
   * - design area (um2)
     - 124,254
     - 124,337

Why it was not adopted
----------------------

Setup became worse. The worst paths run from the merge pairs' reset
synchronisers into the enables of the merge nodes' clock gates, whose clock
pins stand about 110 ps ahead of the registers (the gate's own delay and the
two levels below it); with the registers moved later, those paths lost what
the balance gained. The worst hold paths are now between the entries of one
merge node, each behind a clock gate of its own, where the gated subtrees
still differ by up to 190 ps.

A fault found while reading these paths
---------------------------------------

The ``test_mode`` port drives the 18 reset synchronisers' bypass and the
eight tiles' ``test_mode`` pins, 44 pins across the die, without a buffer:
``buffer_ports`` left it out and no electrical repair since has touched it.
Its slew at SS is 11.1 ns after the tree, and the NOR2 behind it gives each
synchroniser's output a 1.7 ns transition, which adds about 230 ps to every
path through a reset synchroniser in the flow's mode (both sign-off modes
hold ``test_mode`` constant). The top's ECO stage now buffers the port
before its electrical repair, with a chain of eleven BUFx4 along the band
(``flow/top/test_mode.tcl``); the placement stage's port buffering should
take it next time the top is placed. On the database of top-cts-10, with
placement parasitics, the chain brought the pins' slew to 70 to 180 ps, the
worst of those synchroniser paths from -248 to -25 ps, the worst slack on
clk to -221.7 ps and the TNS of every group from -441 to -160 ns (a check
session on that database, before any repair).

The trial was run again with the chain built at the start of the tree stage
(top-cts-12, commit 2f05c7e of the same branch). The tree and its balance
came out the same; setup on clk ended at -270.6 ps, now set by the merge
nodes' accept signals into the clock gate enables of the node upstream,
which lies under another tile, and hold at -192.3 ps with the 2,288 hold
buffers of the cap, between the entries of one merge node. Neither tree
clearly beats top-cts-10 with the chain, so the route stays on top-cts-10.

top-cts-13: the tree held through the repairs
---------------------------------------------

The worst hold path of top-cts-12 ran from an entry of a merge node whose
clock had come through six chain buffers and three CTS delay buffers that
were LVT, while the tree had been built and padded with RVT buffers only:
the setup repair had swapped buffers of the tree to LVT (218 VT swaps in
its summary), which moved that gated branch about 250 ps ahead of the next
entry's. In top-cts-13 (commit 0ffa8e9 of the branch) every buffer and clock
gate of both trees, 3,008 cells, is set dont_touch after the balance and
before the repairs; nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure, after the repairs
     - top-cts-10
     - top-cts-12
     - top-cts-13
   * - WNS at SS, clk (ps)
     - -248.2
     - -270.6
     - -223.1
   * - TNS, every group with the flow mode's scan enable (ns)
     - -441.0
     - -254.3
     - -130.1
   * - worst hold (ps)
     - -241.1
     - -192.3
     - -100.5
   * - hold TNS (ns)
     - not recorded
     - -113.5
     - -94.8

The worst setup paths of top-cts-13 are the matrix inputs into the trim
SRAMs and the region's hit registers (-223.1 ps), the placement's worst
paths since top-place-9, now measured against a register mean of about
877 ps; the worst hold paths stay inside one region (-100.5 ps, with the
hold buffers at their cap of 2%). top-cts-13 is the tree for the next route
of the top; the route of this session (top-route-4) had already started on
top-cts-10, whose tree was swapped in the same way.

Global route of top-cts-13
--------------------------

The route stages of the main branch were merged into the branch (commit
790007c, and e8ded36 for the stage stamps) and the global route stage run
on top-cts-13 at 6 threads. It ended with an overflow of 83 after its 50
passes (GRT-0116), where top-cts-10 had none after 15; all 41
congested spots in its report lie at x 500 to 540 um, y 0 to 40 um, the
channel between the two queue SRAMs and the strip west of them, the same
spot where top-route-4's detailed routing stalled. The tree's delay chains
and hold buffers there add to a spot that was already full, so the next
placement has to make room at the queue SRAMs before this tree can be
routed.
