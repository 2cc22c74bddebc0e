top-cts-16 and top-cts-17: tree-stage trials on top-place-11
=============================================================

Two runs of the tree stage on the placement of ``top-place-11`` (the
placement behind ``top-route-7``), each a copy of ``flow/top/cts.tcl`` that
writes to a folder of its own, at 4 threads, with the top SDC of commit
5e3a18b (the crossing bound from the registers). Their aim was the cause of
the routed hold misses that ``top-eco-5`` traced to the tree: pads standing
21 to 25 um from the buffers they drive, and a ``u_time`` leaf driven over
120 um from a clock repeater placed at its driver.

What the routed layout showed first (``top-cts-15`` against
``top-route-7``, both databases read by a short odb script): 406 of the
tree's 3,014 clock cells had moved after the tree stage, 22 of them by more
than 5 um, pads among them by 19 to 27 um (``clock_pad_31`` to ``33``,
``178`` to ``180``, ``869`` to ``881``). The tree stage placed each pad at
its load, as intended; the later legalisations of the global-route and
repair steps moved them, after the balance had measured them.

- ``top-cts-16``: BUFx4 pads in place of BUFx2, each chain's pads spread
  along the line from the net's driver to its load, and clock repeaters
  spread between their driver and loads. The balance overshot its target of
  815.2 ps: after its first round the registers stood at 704, 784, 836, 877,
  881 and 897 ps (0, 10, 50, 90, 95 and 100%) against 761, 794, 809, 825,
  832 and 871 ps after the whole balance of ``top-cts-15``. A BUFx4 pad gives
  more than the 28 ps that the balance counts. Stopped after the third
  round; not adopted.
- ``top-cts-17``: BUFx2 pads at their load as before, clock repeaters spread
  between their driver and loads (11 moved), and every buffer and gate of
  both trees FIRM once balanced, so that no later legalisation moves them.
  Before the balance the registers stood at 615, 641, 682, 730, 751 and
  824 ps (``top-cts-15``: 615, 659, 687, 744, 783, 808); balanced at 759,
  796, 810, 829, 834 and 890 ps, tiles at 432 to 472 ps. After the stage's
  repairs (hold stopped at its 2% buffer share, 2,295 buffers, as before):
  setup -210.5 ps (-90.0 ns), hold -57.2 ps (-41.0 ns), both corners loaded
  in the flow's mode; ``top-cts-15`` read -408.3 ps and -50.9 ps on the same
  placement with the SDC before commit 5e3a18b, whose clock-wide crossing
  bound also timed the scan enable into the fabric's registers. The
  legalisations found room around the firm cells. Adopted in commit 05ea2d3.

Both are placement estimates. Whether the routed tree keeps the balance is
for the routed run of the full chain to show.
