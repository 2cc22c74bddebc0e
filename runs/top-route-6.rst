top-route-6: detailed route of top-groute-15 (stopped for the session's end)
============================================================================

The route stage of commit 19b76e6 (``flow/top/route.tcl``: detailed routing
bounded to four passes at 14 threads, the routed database saved before fill,
fill in both flavours) on ``top-groute-15`` (placement ``top-place-11``,
tree ``top-cts-15``, no overflow). It was stopped with a kill signal after its second
pass, 1 h 12 min after it started, so that the session could end between
runs; no database was written.

Violations after each pass, against ``top-route-4`` and ``top-route-5`` on the
old placement, where the queue SRAMs' channel held cells:

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-4 and 5
     - top-route-6
   * - 0
     - 42,374
     - 38,058
   * - 1
     - 9,648
     - 7,396

Pin access and the first pass took 37 min, the second 34 min (6 h 29 min of
CPU in all, peak 30.1 GB). Where the remaining violations lie was not read:
the stage writes its violation report only at the end of the passes.
