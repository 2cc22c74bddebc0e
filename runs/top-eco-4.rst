top-eco-4: balance, repair and a new global route of every net on top-route-7 (stopped)
=======================================================================================

The ECO stage of commit 56e749b with ``ECO_BALANCE=1 ECO_REPAIR=1
ECO_PORT_BUFFERS=1 ECO_REROUTE_ALL=1 ECO_HOLD_BUFFERS=4``, at 8 threads, on
``route.odb`` and ``route.spef`` of ``top-route-7``, written as
``eco_repair`` beside the chain's own ECO run. It ran from the script's
working copy, whose only difference from the committed stage is that the
port buffers were not yet behind their switch. It was stopped with a kill
signal 65 min in, inside the global route, when the sign-off run beside it
(``top-signoff-2``) had grown to 33 GB and 3 GB of memory were left; the
legalized layout before routing was saved (``eco_repair_placed.odb``).

- Names, balance and slew repair as in ``top-eco-2`` (the run repeats at
  its inputs): 1,237 nets renamed, registers on ``clk`` at 765, 782, 860,
  914 and 1,007 ps at SS (0, 5, 50, 95 and 100%), the tiles' flops at 649
  to 760 ps, target 913.6 ps, 393 pad buffers; 870 slew misses, 174 cells
  resized and 831 buffers.
- Three scan port buffers, as in ``top-eco-3``.
- Setup, functional mode, SS: 4,706 failing endpoints at the start, -215.0
  ps after the repair (1,172 endpoints, -58.9 ns by the repair's count), the
  worst on the address of column 1's trim SRAM; 2,536 cells resized (1,746
  of them to LVT), 28 cloned.
- Hold, flow mode: 8,332 failing endpoints; the cap of 4% stopped the repair
  after 4,768 buffers at -175.0 ps and -86.2 ns (-55.3 ns after 11,918 in
  ``top-eco-2``), the worst still the scan input of
  ``u_time/pair_time[72]`` behind the slow leaf of ``u_time``.
- Legalization: 18 repeaters of column 0's region found no place at 60 by
  100 um (DPL-0036), then all 6,605 new cells placed with the wider search.
- The wires of all 96,987 signal nets were dropped and the global route
  started again with the route stage's settings, but without the route
  stage's pin access step: after 35 min it was in its 24th extra iteration
  against overflow (the route stage's global route, ``top-groute-15``, had
  none left after 11).

What it decided: with 6,600 more cells in the band, the global route of the
whole layout no longer clears its overflow quickly, so a full reroute is no
faster way through the ECO than the incremental one; and the hold repair
gives less per buffer the more it places (the 4% cap took the total from
-161.9 to -86.2 ns, 10% only on to -55.3 ns) while the worst miss does not
move, since it sits behind the tree's own faults (``runs/top-eco-5.rst``).
The hold misses go back to the tree stage.
