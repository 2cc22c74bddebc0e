Manor-TP specification
======================

Manor-TP is the hit timing and clustering processor of a pixel timing-tracker
readout ASIC. It takes the hits of a 16,384-pixel matrix read out as eight
regions, corrects each hit time for amplitude walk, groups adjacent pixels
into clusters, and sends the clusters out in time order on a 128-bit stream.
The block runs on a 1.0 GHz core clock in ASAP7. It is built as a top level,
``manor_tp``, holding ten SRAM macros and eight copies of one hardened
partition, ``manor_tile``, one for each region.

The ports, registers, resets and handshakes are given in
:doc:`interface`. Chip-level matters (time base, matrix flush, bumps and
power) are in :doc:`integration`.

The RTL was frozen at commit 969aca9, after the register stage of the
configuration bus and the trim read-back chain in every column (design review
C8 and C9). Two later changes keep every output cycle for cycle and are proved
equal to the frozen text by ``make check-rtl-change``: the idle status bit of
``tp_config`` is a register, and each merge node compares its head candidates
in ``tp_merge_compare`` straight into registers. Four later changes alter
behaviour where the frozen text broke this specification, each with its own
bench run (see :doc:`verification`): the close scan and the release run on
times that lag by the hit queue's wait, a new slot may take the last free
reorder entry, held clusters keep their true age in the tiles and the merge
tree, and the fabric slave reads the core reset only through its
synchroniser. Both levels are rebuilt from synthesis for them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``tile_front``
     - tile
     - input register, pileup and age drop, time extension
   * - ``tile_correct``
     - tile
     - walk correction and weight, three stages
   * - ``tile_cluster``
     - tile
     - hit queue, slot array with pixel bitmaps, match, claim, bridge merge,
       allocation with reorder reservation
   * - ``tile_close``
     - tile
     - scan and release times, time-out scan, close arbitration, pipelined
       divider
   * - ``tile_reorder``
     - tile
     - sorted flop queue, two releases a cycle, watermark
   * - ``tile_status``
     - tile
     - counters, configuration hold registers
   * - ``tp_region``
     - top, one per region
     - hit capture, trim SRAM port, lane select, ``mx_ack`` and its stall
       credit, trim write and read-back cycles
   * - ``tp_merge``
     - top
     - 8-to-1 time-ordered merge tree, two clusters a cycle on every link
   * - ``tp_queue``
     - top
     - two queue SRAMs as one FIFO of 128-bit beats, output skid buffer,
       stall guard
   * - ``tp_ahb``
     - top
     - AHB-Lite slave and fabric-side registers (``hclk``)
   * - ``tp_config``
     - top
     - clock-domain crossing, core-side registers, configuration bus
   * - ``tp_mbist``
     - top
     - March C- controller and one engine beside each SRAM
   * - ``tp_time``
     - top
     - time base and its distribution

Wrappers: ``trim_sram`` (fakeram_256x128), ``queue_sram``
(fakeregfile_128x64), ``clock_gate`` (ICGx1 with its test enable),
``sync_2ff`` (two-stage synchroniser cleared by its domain's synchronised
reset), ``sync_2ff_noreset`` (two-stage synchroniser without a reset, for the
fabric slave's copies of the core's state, which must follow the core through
a fabric reset) and ``reset_sync``.

Hit format and trims
--------------------

A region sends one 40-bit hit per cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - ``pixel``
     - column in 10:7 (0 to 15), row in 6:0 (0 to 127)
   * - 26:11
     - ``toa``
     - low-threshold crossing time, 62.5 ps units, modulo 2^16
   * - 38:27
     - ``dt``
     - delay to the high-threshold crossing, 62.5 ps units
   * - 39
     - ``pileup``
     - set by the pixel when a second hit overlapped the first

Each pixel has a 16-bit trim: the walk slope ``slope`` in bits 15:8
(unsigned, units of 1/256) and the time offset ``offset`` in bits 7:0 (two's
complement, 62.5 ps units). One trim SRAM word holds the trims of eight
pixels. The word address is ``pixel[10:3]`` and the lane is ``pixel[2:0]``;
lane L occupies word bits 16L+15 to 16L.

The tile receives the hit with its trim as ``in_hit[55:0]``, the hit in bits
39:0 and the trim in bits 55:40.

Time base
---------

All times inside the block are 24-bit values in 62.5 ps units. The time base
``time_now`` advances by 16 every cycle. For a hit accepted at the pins at
rising edge n of ``clk``, the reference time is T(n) = 16 (n - 1) modulo
2^24, where edge 1 is the first rising edge at which ``rst_n`` is sampled
high. Every unit that compares a time against ``time_now`` uses the value that
belongs to the edge at which it acts, so pipeline stages never shift a
comparison. The time-out scan, the release test and the watermark compare
against the tile's scan and release times instead (see Closing and Ordering
and release).

Hit processing
--------------

Front end
~~~~~~~~~

A hit with ``pileup`` set is dropped and counted in ``drop_pileup`` only,
whatever its age.

The age of a hit is A = (T(n)[15:0] - toa) taken as a signed 16-bit number.
A hit with A < 0 or A > ``cfg_max_age`` is dropped and counted in
``drop_age``. Otherwise its time is extended to 24 bits as toa24 = T(n) - A.

Walk correction and weight
~~~~~~~~~~~~~~~~~~~~~~~~~~

The corrected time is

   t0 = toa24 - ((slope x dt) >> 8) + offset

in 24-bit modulo arithmetic, with ``offset`` sign-extended. The product is 20
bits and the correction is at most 4,079 units.

The weight w is an 8-bit value proportional to 1/dt. With p the position of
the leading one of dt and m the four bits that follow it (m = ((dt << 4) >>
p) & 15), w = R[m] >> max(0, p - 4), where R[m] = floor(4080 / (16 + m)). A
hit with dt = 0 has w = 255. The weight is never zero.

.. list-table:: Reciprocal table R
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - R[m]
     - 255
     - 240
     - 226
     - 214
     - 204
     - 194
     - 185
     - 177
     - 170
     - 163
     - 156
     - 151
     - 145
     - 140
     - 136
     - 131

Clustering
~~~~~~~~~~

A tile has ``SLOTS`` open-cluster slots, 12 as built (12 to 20 accepted).
A slot holds:

- ``t_first``, the time of the hit that opened it (24 bits),
- an 8 x 8 pixel bitmap anchored on its first pixel (c0, r0), covering
  columns c0 - 3 to c0 + 4 and rows r0 - 3 to r0 + 4,
- the bounding box (column and row minimum and maximum),
- the hit count ``size`` (5 bits, saturating at 31),
- the weight sum ``wsum`` (13 bits, saturating at 8,191),
- the weighted offset sum ``sum`` = the sum of w (t0 - t_first) over its
  hits (26 bits, signed, saturating),
- the flags.

Hits are processed one at a time in the order of acceptance. For a hit at
pixel (c, r) with time t0 and weight w:

1. The match set M is every open slot S for which |t0 - t_first(S)| <=
   ``cfg_window`` (24-bit signed difference) and some set pixel (c', r') of S
   has |c - c'| <= 1 and |r - r'| <= 1. A hit on a pixel that is already set
   matches.
2. If M is empty, a slot is opened with the hit as its first pixel. If no
   slot is free, or no reorder entry can be reserved, the hit is dropped and
   counted in ``drop_full``.
3. Otherwise K is the member of M with the earliest ``t_first``; a tie goes
   to the lower anchor pixel address (column x 128 + row). Every other member
   S of M whose set pixels all lie inside K's bitmap is merged into K: the
   bitmaps are joined, the box, size and weight sum are combined, and
   sum(K) += sum(S) + wsum(S) x (t_first(S) - t_first(K)). K gets the
   ``merged`` flag and takes the flags of S. The freed slot returns its
   reorder reservation. A member whose pixels do not all fit
   stays open, and it and K get the ``split`` flag.
4. If the hit lies inside K's bitmap it is added to K. Otherwise it goes to
   the open member of M with the earliest key (as in step 3) whose bitmap
   holds it. If none holds it, it opens a new slot, and both that slot and K
   get the ``split`` flag. If no slot can be opened, the hit is dropped as in
   step 2 and K is not flagged.

Adding a hit sets its pixel, widens the box, increments ``size``, adds w to
``wsum`` and adds w x (t0 - t_first) to ``sum``. The offset t0 - t_first is
a 12-bit signed value. Any saturation sets the matching flag. Slot numbers
never change a result, because K and the fit of each member are defined by
the slots' contents alone.

Because K has the earliest ``t_first``, every hit of a cluster lies at most
one window before the kept ``t_first``, however many merges have occurred,
and the cluster closes no earlier than the time its earliest hit allows.

Closing
~~~~~~~

A slot closes when ``t_scan - t_first > cfg_close``. The scan time t_scan is
``time_now`` less 16 (w - 1) units, where w is the number of cycles that the
oldest hit in the hit queue or the match register has spent there since it
reached the cluster unit (t_scan = ``time_now`` while no hit has waited more
than one cycle). A slot that a waiting hit may join therefore stays open until
the hit is decided. One slot closes per cycle, the one with the earliest
``t_first`` among those due. The cluster time is

   t_c = t_first + floor(sum / wsum)

in 24-bit modulo arithmetic. The divider computes floor((sum + 255 wsum) /
wsum) on unsigned values and subtracts 255, which is exact floor division for
every offset of at least -255. The quotient is clipped to 13 bits: it is 0
when the biased numerator is negative, which can happen only after a
saturation and gives t_c = t_first - 255, and 8,191 when it is too large.
Either case sets the ``sat_sum`` flag.

Cluster word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - t_c[15:0]
   * - 18:16
     - region
   * - 22:19
     - column minimum
   * - 26:23
     - column maximum
   * - 33:27
     - row minimum
   * - 40:34
     - row maximum
   * - 45:41
     - size
   * - 58:46
     - weight sum
   * - 63:59
     - flags: 59 ``split``, 60 ``merged``, 61 ``sat_size``, 62
       ``sat_weight``, 63 ``sat_sum``

A word of size zero is an empty word; the block sends an empty word as all
zeros. A cluster never spans two regions: a track that crosses a region
boundary leaves as one cluster from each tile.

Ordering and release
~~~~~~~~~~~~~~~~~~~~

A tile inserts each closed cluster into its reorder queue in order of t_c and
may send its two oldest a cycle once ``t_release - t_c > cfg_release``. The
release time t_release is formed like t_scan, but with the largest w of the
current span of 2 ``SLOTS`` + 16 cycles and the span before it, so that over
any late close it runs no further ahead of t_scan than ``time_now`` does. Each
slot holds one reorder reservation from its opening until its cluster is
inserted, so a slot that is due to close never waits for room.

The tile's watermark ``out_mark`` is the smaller of its queue head t_c and
``t_release - cfg_release``. It promises that the tile will send nothing
earlier. While the stall guard refuses slots, the second term stops 2^15
units after the time at which the refusal reached the tile, above every
cluster of a slot opened before it.

A tile marks each entry of its reorder queue once ``time_now[23:21]`` is two
or three steps past ``t_c[23:21]``, which happens 2^21 to 2^22 units after
t_c, and keeps the mark until the entry leaves. A marked entry may be sent,
is earlier than any cluster inserted after it, and sets the watermark to its
own t_c. While its queue head is marked, a tile opens no slot. A cluster is
therefore judged by its true age however long it is held.

The merge tree compares 24-bit times modulo 2^24 (a is earlier than b when
b - a, as a signed 24-bit number, is positive). A node passes the head of one
input when the other input's head, or its watermark if that input is empty,
is equal or later. When both heads are equal the lower-numbered input goes
first. Each node passes on the smaller of its inputs' watermarks and queued
times. The stall guard (see :doc:`interface`, Meeting requests) keeps every
time held in the tiles and the merge tree, and every watermark, within 2^22
units of each other, so these comparisons are exact. Clusters therefore leave the block in non-decreasing t_c across all
regions. Clusters with equal t_c may leave in any order.

A released cluster can move on the output no earlier than the 14th rising
edge of ``clk`` after the first edge at which ``time_now - t_c >
cfg_release`` holds, so it is on ``cl_data`` from the 13th edge at the
earliest. The path holds the tile's output register, three merge levels, the
queue SRAM write and read, and the output buffer.

The output carries two clusters per beat, the earlier in ``cl_data[63:0]``.
When a single cluster has waited alone for ``cfg_flush`` cycles it is sent
with an empty word in ``cl_data[127:64]``.

Configuration rules
~~~~~~~~~~~~~~~~~~~

Let C be the largest walk correction in use minus the smallest trim offset
(at most 4,079 + 128), and P = 128 units (eight cycles of pipeline and
time-out scan). The configuration must satisfy:

- ``cfg_window`` <= 255,
- ``cfg_close`` >= ``cfg_window`` + ``cfg_max_age`` + C + P, so every hit
  that can join a slot arrives before the slot closes,
- ``cfg_release`` >= ``cfg_close`` + ``cfg_window`` + 16 (2 ``SLOTS`` + 16),
  so that a late close cannot put a cluster of the tile behind a later one
  that it has already sent. A close can be late by up to 2 ``SLOTS`` + 13
  cycles after t_scan makes the slot due: ``SLOTS`` + 2 while the slot takes
  part in a merge sequence, up to ``SLOTS`` - 1 behind other due slots, and 12
  for the read-out, divider and insertion.

A slot that takes part in a merge sequence is held out of the time-out scan
until the sequence ends, so a hit's merges always finish before any of its
slots closes. The partition is built with ``SLOTS`` = 12.

With these, a cluster's membership does not depend on the cycle in which its
hits arrive, and a hit that meets a slot in the cycle the slot closes cannot
occur. If software breaks the first rule, such a hit may join the slot or
open a new cluster; the outcome is then free.

Throughput and stalls
---------------------

A hit's match against every open slot completes in one cycle and its claim in
the next. The claim result is forwarded to the following hit's match, so
back-to-back hits on one cluster never stall. A hit whose match set has m >= 2
members stalls the cluster unit for m - 1 cycles, one for each merge or fit
check, or for m cycles when the hit itself lies outside K's bitmap, because
its place then waits for the fit results. This is the only stall of the
cluster unit.

The hit queue sits at the input of the cluster unit, behind the correction
stages, which never stall. Every accepted hit therefore reaches the cluster
unit, corrected, exactly five cycles after acceptance. Each stall cycle is
returned to the region as an ``in_stall`` pulse, and the region holds
``mx_ack`` low for one cycle for each pulse, so the queue drains back and a
two-slot merge costs the region exactly one hit slot. The queue depth and the
``in_ready`` backstop are derived from the registered loop in the section
below.

Hit queue depth
~~~~~~~~~~~~~~~

A stall that starts at cluster cycle c is seen by the region's ack register
three edges later (tile stall register, top stall register, ``mx_ack``
register), and hits already accepted keep arriving for the five pipeline
cycles after that. With one hit a cycle, a run of s stall cycles adds at most
s entries before the first returned ack-low cycle takes effect, and at most
8 entries in all while the loop closes (3 + 5 cycles). The queue holds 12
entries. ``in_ready`` falls when 4 entries are free, which covers the eight
cycles of hits in flight for stall runs longer than the loop.

Sizes
-----

The tile's reorder queue has ``SLOTS`` + 16 entries. A slot keeps its
reservation through the close read-out and the divider (11 cycles) until its
cluster is inserted, so the reservations alone keep the queue from
overflowing. The other entries hold the clusters that ``cfg_release`` keeps
back at the rated rate of one cluster in four cycles.

Floorplan
---------

The top is a strip under the matrix, about 4.4 to 1, with region r in
column r from west to east. Each column holds the region's trim SRAM against
the north edge, mirrored so that its pins face east, and the region's tile
east of it, also against the north edge. A 9.72 um channel separates the
SRAM from its tile and the tile from the next column's SRAM, so the column
pitch is 16.72 + 9.72 + 88.13 + 9.72 = 124.29 um. A 21.6 um strip at the west
end holds the AHB-Lite slave, the configuration crossing and the MBIST
controller. The core height follows from the placed area at 52% utilization
and leaves a band about 88 um tall under the tiles.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition outline
     - 88.13 x 139.86 um, 58% utilization target (tile-route-1)
   * - top core
     - 1015.96 x 228.15 um, 52% utilization target (top-place-4)
   * - trim SRAM (fakeram_256x128)
     - 16.72 x 84.0 um, pins on one long edge on M4
   * - queue SRAM (fakeregfile_128x64)
     - 8.36 x 33.6 um
   * - channels between macros and tiles
     - 9.72 um
   * - band under the tiles
     - about 88 um

The tile blocks M1 to M6 over its whole outline and the trim SRAM blocks M1
to M4, and M7 runs north to south, so no signal crosses a tile from east to
west. Every horizontal bus of the top (the merge links, the configuration
bus, the read-back and the counter chain) therefore runs in the band, and no
net may have both ends north of it on either side of a tile. Between two
tiles, every net between the north (the SRAM's pins, the tile's west and
east pins and the matrix ports) and the band crosses the band's top edge,
where about 1,700 vertical tracks are free in the 36 um from one tile to
the next. Each region's logic therefore stands in the band right below that
gap, in a fence of its own at 40% density, so that only those nets (about
550 a column) cross the edge. Only the buffers of the matrix ports stand in
the north, and the repair may place buffers there. The merge nodes stand under the tiles beside
the channels, each on the side of the node it feeds, the root west of the
queue SRAMs, which stand at the centre of the south edge with ``tp_queue``
between and above them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``mx_valid[r]``, ``mx_ack[r]``, ``mx_hit[40r+39:40r]``
     - north, over the channel west of tile r
   * - ``cl_*``, ``clk``, ``rst_n``
     - south, at the centre
   * - ``scan_in[c]``, ``scan_out[c]`` (c = 0 to 7)
     - south, under the east end of tile c
   * - AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[9:8]``, ``scan_out[9:8]``
     - west, within the band's height

Inside the partition, ``in_*`` enter on the west edge, ``out_*`` and ``clk``
leave on the south edge towards the band, and every other pin is on the east
edge. The partition routes on M1 to M6 with M5 straps upright and M6 straps
across, which are its supply pins. The top routes signals on M2 to M7 and
keeps M8 and M9 for its supply, with M7 straps across the tiles' M6 pins.

Clocks
------

``clk`` runs at 1000 ps and ``hclk`` at 4000 ps. Each level builds its own
tree on M5 wiring, the partition from BUFx12 buffers with leaves of up to 16
registers within 20 um, the top from BUFx24 buffers 80 um apart. The tiles and SRAMs are taken off the
top's clock net before its tree is built and hung on it afterwards, each
through a buffer of its own beside the pin. A tile's buffer is fed from the
tree point whose arrival is the register mean less the tile's own insertion
delay, which its slow timing view gives (360 ps for the routed partition). An
SRAM's buffer is fed from a point about 200 ps ahead of the register mean, so
that its clock pin sees about the mean. Setup is judged at SS with 30 ps of
uncertainty, hold at FF with 8 ps, and 5% of on-chip variation on cells and
wires at both, 10% on the SRAMs, whose only view is typical.

RTL rules
---------

All registers but those inside ``reset_sync`` use synchronous reset, because
the ASAP7 scan flops have no asynchronous reset. Every tile input goes to a
register and every tile output comes from one. Clock gates (``clock_gate``)
gate each slot, each reorder entry, the divider stages and the register
groups of the top; their test enable is ``scan_en``.
