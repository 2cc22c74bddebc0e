top-route-4: the top's route on the tree of top-cts-10
======================================================

The route was split into two stages for this run: ``flow/top/groute.tcl``
(global route with the clock nets' spacing rule taken off, electrical repair
at global route, fences cleared and the repair cells legalised, antenna
check) saves ``groute.odb``, and ``flow/top/route.tcl`` runs detailed routing
from the guides in that database at 8 threads, fills and extracts. Scripts
of commit 65740db.

Global route
------------

No overflow after 15 passes (as in top-route-3). The electrical repair
added its buffers and the incremental route after it kept the overflow at
zero. With global-route parasitics after the repair, every path group
together: WNS -429.0 ps (the flow mode's scan enable into the fabric
registers), TNS -1,015 ns, hold -292.9 ps; design area 124,424 um2 (53%).

Detailed route
--------------

Violations after each pass, with the pass's elapsed time (from the route
log):

.. code-block:: text

   pass         0      1     2     3     4     5    6    7    8    9
   violations   42374  9648  7805  1635  1077  882  855  780  758  732
   minutes      37.9   37.6  19.0  14.4  6.1   4.6  4.4  3.5  3.6  4.8

   pass         10   11   12   13   14   15   16   17    18    19
   violations   520  401  302  302  302  273  260  1549  713   480
   minutes      4.2  4.9  4.6  4.5  3.5  3.9  4.4  6.6   21.8  14.1

   pass         20   21   22   23    24
   violations   365  232  185  185   173
   minutes      9.7  7.3  5.5  17.2  3.6

After pass 25 the router changed its rip-up mode again and the count rose
to 905, then 603 after pass 26. The run was stopped there, 4 h 45 min
after it started, without writing a database: it was not converging, and
its remaining passes (up to 64) could not end in the session. The route
stage now stops detailed routing after 20 passes and leaves the rest to the
ECO stage's detailed route.

From pass 10 on every violation lay in one spot of about 20 by 20 um at
x 500 to 520 um, y 20 to 40 um, among the output queue's two MBIST engines
and the queue logic beside the queue SRAMs (report after pass 10: 255 M2
end-of-line keep-out, 88 shorts, 61 end-of-line spacing, 53 metal spacing,
53 cut spacing). The router worked that spot mostly on one thread: most of its
later passes ran with the cpu time equal to the elapsed time, 3.5 to 22
minutes each. The spot needs room at the next placement.

The spot
--------

A count on ``groute.odb`` (cells by origin in the window x 495 to 525 um,
y 15 to 45 um): the two queue SRAMs stand at x 503.4 to 511.7 and 521.5 to
529.8 um (y 2.7 to 36.3 um), 9.7 um apart, and the window holds 311 um2 of
cells, 1,135 of the output queue's own, 756 of the merge root and 372 of
the two MBIST engines, in the free area beside and between the SRAMs,
about 400 um2. The SRAMs' pins are all on their west edges, so the channel
between them takes the second SRAM's pins and the logic placed in it. The
placement's fences put the queue's logic there by design (the queue fence:
303 um2 of cells in the channel and a 12 um strip over both SRAMs, 646 um2
in all) and the merge root's beside it (999 um2 in 22.4 by 89 um, ending at
the first SRAM's west edge), so both SRAMs' pin edges face fenced logic at
about half density before the repairs, the tree and the hold buffers add to
it. The next placement should keep the channel and a few um along each pin
edge free of logic, with the queue's logic over the SRAMs.
