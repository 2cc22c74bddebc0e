top-cts-25: SRAM clock buffers beside their pins, scan chains by clock group
==========================================================================

The tree stage of commit bba247b on the placement of the M8 chain (the
placement of ``top-cts-23``), 8 threads, placement parasitics.

Causes
------

Read on ``top-groute-25``'s database with placement parasitics, flow mode,
by a script outside the repository (hold misses with 10 ps of margin):

* The worst hold misses were the trim SRAMs' address, write data and write
  enable pins at the fast corner, -76 to -94 ps, about 850 pins. Each SRAM's
  clock buffer had been created on its clock pin, inside the macro, and the
  fence clearing before each legalisation puts a cell found inside a macro on
  a random row of the band: the eight trim SRAMs' buffers stood 140 to 172 um
  below their pins (the tiles' and the queue SRAMs' 1 to 21 um). That wire,
  144 ps at the slow corner with 362 ps of slew at the pin, does not speed up
  with the cells, so the SRAMs were clocked late at the fast corner.
* 6,864 scan inputs were within the margin at the fast corner, 3,641 of them
  failing, mostly links between registers on different gated leaves of one
  merge node (-25 to -33 ps): the chains are stitched by location at global
  placement, before the tree exists.

Changes
-------

* A macro's clock buffer stands 0.5 um outside the macro's edge nearest its
  clock pin and joins the fence that holds that spot. In a first try with the
  buffers in no group, the legalisation after them failed on one cell and
  then moved one 99 um (stopped after 6 minutes): the legaliser keeps a cell
  of no group off the rows of every fence. The tap is aimed 60 ps ahead of
  the register mean rather than 200 ps.
* ``flow/top/scan_order.tcl``: after the tree, the top's chains 8 (clk) and
  9 (hclk) are stitched again. Each chain is traced from its scan input port,
  its flops are grouped by the clock net at their pins, the groups follow one
  another in 10 um columns along the lower half of the band and back along the
  upper half, and inside a group each flop is followed by the nearest one
  left; the chain end keeps the rule against a synchroniser's first stage.
  Buffers left without loads are removed. Tried on ``top-groute-25``'s
  database: scan inputs failing hold at the fast corner 3,641 to 510, other
  endpoints 1,473 to 1,461 (placement parasitics), links 43,025 to
  41,426 um, 662 buffers without loads removed.

Result
------

* Every macro clock buffer stands 1.2 to 5.4 um from its pin in the saved
  database (against 140 to 172 um for the trim SRAMs before).
* Chain 8: 13,905 flops in 1,488 clock groups, links 41,434 um (43,025 um
  before); chain 9: 92 flops in 8 groups, 280 um (220 um); 10 buffers removed.
* Register arrivals before the balance 698, 828 and 912 ps (5, 50 and 95%),
  after it 888, 905 and 935 ps; the trim SRAMs' pins read -32 to +85 ps from
  the register mean before the balance.
* Before the repairs: setup -356.9 ps (TNS -331.0 ns), hold -122.6 ps. After
  them: setup -202.7 ps (TNS -86.1 ns; ``top-cts-23`` -214.1 ps and
  -100.9 ns), hold -44.4 ps (TNS -1.2 ns; ``top-cts-23`` -51.6 ps), the hold
  repair stopped at its 2% buffer limit (RSZ-0060). Area 126,239 um2 (53%).

Found while reading this stage, not yet changed: the balance's pad chains
(``pad_chain`` and ``pad_registers`` in ``flow/top/balance.tcl``) are created
on their sink's spot in no group, so that a pad inside a fence is moved off
the fence's rows by the legalisation after the balance, which measured it
where it was created; the stage's own legalisations moved cells up to
29.1 um. In the saved database, of the 2,270 pad buffers the farthest load
stands 0.9 um away at the median, 3.8 um at the 90th percentile, 25.9 um at
the 99th and 111.3 um at most (an odb script outside the repository). The same holds for the repair buffers of the resizer, which the
stage's ``join_fences`` adds only to exclusive fences.
