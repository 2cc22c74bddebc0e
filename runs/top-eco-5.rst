top-eco-5: names only, the chain's ECO run on top-route-7
=========================================================

The ECO stage of commit 56e749b as the chain runs it (``TOP_ECO_ARGS``: no
balance, no repair, no port buffers), ``make top-eco THREADS=6
TOP_ROUTE_THREADS=6`` on ``route.odb`` and ``route.spef`` of ``top-route-7``,
then ``make top-gds top-views THREADS=7`` with the finish reading
``eco.odb``. 13 min for the ECO stage, 8 min for the finish and GDS.

- 1,237 nets that bore the name of an instance (the tree stage's
  ``clock_pad_N`` and ``clock_trunk_N`` buffers' output nets) took the suffix
  ``_net``. The layout is otherwise top-route-7's, wires and fill alike, so
  the GDS is the same drawing.
- The stage's own extraction now reads every net: on top-route-7's SPEF
  1,125 nets had no or partial parasitics (STA-1652, the reader took their
  nodes for pins), and they were the clock's pad chains and trunks.
- Timing in the flow's mode (scan enable free, both corners loaded, so not
  sign-off's figures): setup -457.4 ps (-509.4 ns), hold -232.6 ps
  (-93.4 ns). On top-route-7's SPEF the same layout read -455.7 ps and
  -159.3 ps: the hold miss grew by 73 ps once the pad chains had their
  wires. The worst hold path now ends behind ``clock_pad_224`` and
  ``clock_pad_225``, BUFx2 pad buffers that stand 21 and 25 um east of the
  tree buffers they drive (at x 424.3 and 425.2 um, their loads at 403.7 and
  400.5 um) and drive 12.3 and 15.8 fF at 100 and 129 ps of slew, so that the register leaf
  ``clkbuf_leaf_23_clk_regs`` sits at 1,073 ps at SS against 704 ps at the
  launching register in column 3's region.
- Earlier reading of the same tree (``top-route-7``'s SPEF): the leaf
  ``clkbuf_leaf_30_clk_regs`` of ``u_time`` is driven over about 120 um of
  wire from a repeater that the tree's net repair put next to its driver
  (``wire30187`` at x 143.5 um, the leaf at x 264.3 um), 259 ps from the
  repeater's output to the leaf's.

What it decided: the final netlist and SPEF carry no net named like an
instance, so the next sign-off run can read them (``top-signoff-2``). Both
hold misses above are the tree stage's: pad chains of BUFx2 legalized away from
their loads, and a clock repeater placed at its driver, so the next tree
run drives each chain's last stage with a stronger buffer held at its load and
places the repeaters along their wire, rather than mending it with hold
buffers after routing.
