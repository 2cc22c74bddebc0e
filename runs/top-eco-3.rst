top-eco-3: scan port buffers alone on top-route-7 (stopped by the router)
=========================================================================

The ECO stage with the names and the three scan port buffers only
(``flow/top/eco.tcl`` as commit 56e749b commits it, run with
``ECO_PORT_BUFFERS=1`` in effect and no balance or repair), ``make top-eco
THREADS=14 TOP_ROUTE_THREADS=14`` on ``route.odb`` and ``route.spef`` of
``top-route-7``.

- Names: 1,237 nets renamed, as in ``top-eco-2``.
- Buffers (BUFx4) at ``scan_in[9]``, ``scan_out[8]`` and ``scan_out[9]``,
  the three ports that sign-off found meeting logic without a buffer in
  ``top-signoff-1``; legalized with every other cell locked. Six nets had
  their wires dropped for the incremental route.
- The detailed route did not stay near those six nets: its first pass worked
  over the whole layout (10% of it in 2 min 14 s, 34 GB at 14 threads,
  189 violations at 40%), and stopped 9 min 15 s in with DRT-1231 on the
  scan enable pin of a register of merge pair 3
  (``u_merge/g_pair[3].u_node/g_input[1].g_bank[0].g_entry[1].value[68]``),
  a net the run had not touched. No database was written.

What it decided: any ECO that needs the router on this layout costs a
detailed-route pass over all of it and can stop on pins of untouched nets,
so the chain's ECO run does not edit cells (``top-eco-5``: names only, no
routing), and the three ports stay unbuffered in the sign-off run that
follows. The repair is tried with every net routed again from a new global
route (``top-eco-4``).
