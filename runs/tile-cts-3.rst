tile-cts-3: partition scan chains stitched again by clock group
===============================================================

The tree stage of commit d4f7e0a on the placement of ``tile-place-5`` (the
mended RTL, ``tile-synth-7``), 8 threads, placement parasitics.

Cause
-----

``tile-cts-2``, the tree stage before this change on the same placement,
ended with setup at -100.6 ps. Its hold repair had 4,059 endpoints to fix,
nearly all scan inputs, and put in 3,893 buffers (5.3% of the cells). The
legaliser then moved cells up to 31.8 um and HPWL grew by 4%, which undid the
setup repair that had reached +26 ps before it. The chains are stitched by
location at global placement, before the tree exists, so neighbouring flops
on different gated leaves follow one another, and each such link is a hold
path across the skew between two leaves.

Change
------

After the tree and the port budgets, each of the four chains is stitched
again in the order of the tree (``flow/common/scan_order.tcl``, the
procedure that the top's tree stage already used): its flops are grouped by
the clock net at their pins, the groups follow one another in 10 um columns,
and inside a group each flop is followed by the nearest one left. Buffers
left without loads are removed before the repairs.

.. code-block:: text

   scan: chain 0 stitched again by the tree, 1968 flops in 216 clock groups, links 6931 um (10760 um before)
   scan: chain 1 stitched again by the tree, 1968 flops in 251 clock groups, links 6786 um (12130 um before)
   scan: chain 2 stitched again by the tree, 1968 flops in 239 clock groups, links 5433 um (8904 um before)
   scan: chain 3 stitched again by the tree, 1967 flops in 193 clock groups, links 5585 um (8696 um before)

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-cts-2
     - tile-cts-3
   * - hold before repair, FF (ps)
     - -47.4
     - -40.9
   * - hold TNS before repair (ps)
     - -5,823
     - -1,924
   * - hold buffers
     - 3,893
     - 1,032
   * - legaliser's largest move after hold repair (um)
     - 31.8
     - 11.1
   * - setup WNS at SS (ps)
     - -100.6
     - -3.9
   * - setup TNS (ps)
     - -910
     - -4
   * - hold at FF (ps)
     - +17.0
     - +19.7
   * - cell area (um2)
     - 7,877 (65%)
     - 7,582 (62%)

The remaining setup miss is one path, left to the route stage's repair. The
setup skew at the clock gate of the boxed cluster path, 264.6 ps in the
tree's own report, is the same in both runs and was not changed. The scan
shift of the new chains is simulated by ``make check-scan`` on the final
layout only.
