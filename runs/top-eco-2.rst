top-eco-2: clock balance and repair on the extraction of top-route-7 (stopped)
==============================================================================

The ECO stage with the clock balance of ``top-eco-1``'s finding
(``flow/top/eco.tcl`` as committed with this record, less the save point
after legalization, which this run led to), ``make top-eco THREADS=8
TOP_ROUTE_THREADS=8`` on ``route.odb`` and ``route.spef`` of
``top-route-7``. It was stopped with a kill signal 2 h 15 min in, inside the incremental
global route, so that the session could end between runs; it wrote no
database.

- Names: 1,237 nets that bore the name of an instance (the tree stage's pad
  buffers and trunk buffers and their output nets, ``clock_pad_N``) took the
  suffix ``_net``. The sign-off run of ``top-route-7`` could not read its
  netlist for that reason (see ``runs/top-signoff-1.rst``).
- Balance, on the extraction at SS: registers on ``clk`` at 765, 782, 860,
  914 and 1,007 ps (0, 5, 50, 95 and 100%), the tiles' flops at 654, 684,
  735, 760, 757, 731, 686 and 649 ps (columns 0 to 7). Target 913.6 ps (the
  registers' 95th percentile); 393 pad buffers.
- Repair of slew: 870 misses, 174 cells resized, 831 buffers.
- Setup, functional mode, SS: -432.8 ps at the start (4,706 failing
  endpoints, against 6,105 before the balance in ``top-eco-1``), -215.0 ps
  after the repair, with 1,172 endpoints failing and -58.9 ns in all (the
  repair's own count); the worst is the address of column 1's trim SRAM.
- Hold, flow mode, FF: -192.9 ps and -161.9 ns at the start (8,332 failing
  endpoints, against -159.3 ps, -278.0 ns and 10,173 before the balance; the
  new worst lies on a net whose pins the balance changed, and which so had
  no extracted parasitics), -175.0 ps and -55.3 ns after 11,918 hold
  buffers, where the cap of 10% stopped the repair (RSZ-0060); the worst was
  then the scan input of ``u_time/pair_time[72]``, behind the slow leaf of
  ``u_time``.
- Legalization of the 13,142 new cells failed at the stage's displacement
  limit of 60 by 100 um (DPL-0036, 18 cells in column 0's region) and passed
  with the wider search (largest move 92.3 um).
- 27,194 nets had their wires dropped. The incremental global route
  (``global_route -end_incremental``) then ran single-threaded in FastRoute's
  maze routing for 85 min without finishing, and the run was stopped there.

What it decided: balancing on the extraction removes a fifth of the setup
misses and 40% of the hold total before any repair, but the hold repair
still needs more than the cap, and 27,000 nets are too many to route
incrementally at this size. The next run saves the legalized layout before
routing (``eco_placed.odb``), and the hold misses that remain need the tree
itself: the leaves of ``u_time`` and the gated branches.
