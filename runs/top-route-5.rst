top-route-5: detailed route of top-cts-10, lost to a fill error
================================================================

The route stage (``flow/top/route.tcl`` of commit 37569e8) on the global route
of ``top-route-4`` (placement ``top-place-9``, tree ``top-cts-10``, no
overflow), detailed routing at 8 threads bounded by ``-droute_end_iter 17``.

Violations after each pass, the same as ``top-route-4``'s, since the input
and the thread count are the same:

.. code-block:: text

   pass   0       1      2      3      4    5    6    7    8    9
          42,374  9,648  7,805  1,635  1,077  882  855  780  758  732
   pass   10   11   12   13   14   15   16   17
          520  401  302  302  302  273  260  1,549

The router counts passes from 0, so ``-droute_end_iter 17`` ran an
eighteenth pass, the one that took ``top-route-4`` from 260 to 1,549
violations, and it did so again here. Detailed routing took 3 h 48 min
(17 h 10 min of CPU, peak 28.2 GB).

Fill then stopped the stage: ``filler_placement`` had only the RVT fillers,
and the LVT rows need their own (``[ERROR DPL-0050] No fillers found for
LVTN``). The stage wrote its database only after fill, so the route was lost
and no routed database, extraction or report exists from this run.

What changed after it
---------------------

* The route stage writes ``route_unfilled.odb`` right after detailed routing,
  and fills with the plain fillers of both flavours (checked on the global
  route's database: 3,602,847 fillers placed, ``check_placement`` clean). The
  ECO stage's fill had the same fault and has the same fix.
* The next route runs on the placement of ``top-place-11`` and the tree of
  ``top-cts-15`` (``runs/top-place-11.rst``), whose global route converges
  with the channel between the queue SRAMs free of cells, so the spot where
  this run and ``top-route-4`` spent their later passes is gone.
