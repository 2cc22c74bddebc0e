Interface
=========

This chapter gives what is seen at the ports and registers of ``manor_tp``
and of its partition ``manor_tile``. Times are in ``clk`` cycles unless a
clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``mx_valid``
     - in
     - 8
     - clk
     - north
     - region r offers a hit
   * - ``mx_hit``
     - in
     - 320
     - clk
     - north
     - hit of region r in bits 40r+39 to 40r
   * - ``mx_ack``
     - out
     - 8
     - clk
     - north
     - region r accepts; a hit moves at an edge where ``mx_valid[r]`` and
       ``mx_ack[r]`` are both high
   * - ``cl_valid``
     - out
     - 1
     - clk
     - south
     - a beat is offered
   * - ``cl_data``
     - out
     - 128
     - clk
     - south
     - two clusters, the earlier in 63:0
   * - ``cl_ready``
     - in
     - 1
     - clk
     - south
     - a beat moves at an edge where ``cl_valid`` and ``cl_ready`` are high
   * - ``hsel`` ... ``hresp``
     - 
     -
     - hclk
     - west
     - AHB-Lite slave, 32-bit
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode: reset synchronisers are bypassed by their input
   * - ``scan_in``, ``scan_out``
     - in, out
     - N
     -
     - west
     - scan chains (filled in by the scan step)

``mx_ack[r]`` and ``cl_valid`` come straight from registers. ``mx_ack[r]`` may
be high while ``mx_valid[r]`` is low. ``cl_valid``, once high, stays high with
``cl_data`` unchanged until the beat moves.

Registers
---------

The AHB-Lite slave answers word accesses (``hsize`` = 2, ``haddr[1:0]`` =
0) inside its 4 KB window. Any other size, an unmapped address, or a write to
a read-only register ends with a two-cycle ERROR response and changes
nothing. Registers marked *core* live in the core domain. An access to them
crosses the clock domains with one request and acknowledge handshake and
holds ``hreadyout`` low until the answer returns. While the core is in reset,
an access to a *core* register ends with ERROR.

The interconnect decodes the window into ``hsel``. The slave reads
``haddr[11:0]``, ``htrans[1]``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
and ``hsel``, and leaves ``haddr[31:12]``, ``hburst``, ``hprot`` and
``htrans[0]`` unread: each beat of a burst is answered as a single transfer,
and no protection attribute changes an answer.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x4D54_5001
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - fabric
     - 0x1
     - bit 0 core in reset, bit 1 idle, bit 2 MBIST busy (synchronised
       copies, for polling)
   * - 0x008
     - ``REGION_EN``
     - RW
     - core
     - 0
     - bit r enables region r; may change at any time
   * - 0x00C
     - ``COMMAND``
     - WO
     - core
     -
     - bit 0 clears every counter
   * - 0x010
     - ``WINDOW``
     - RW
     - core
     - 32
     - ``cfg_window``, bits 7:0
   * - 0x014
     - ``MAX_AGE``
     - RW
     - core
     - 512
     - ``cfg_max_age``, bits 15:0
   * - 0x018
     - ``CLOSE``
     - RW
     - core
     - 1024
     - ``cfg_close``, bits 15:0
   * - 0x01C
     - ``RELEASE``
     - RW
     - core
     - 1600
     - ``cfg_release``, bits 15:0
   * - 0x020
     - ``FLUSH``
     - RW
     - core
     - 64
     - ``cfg_flush``, bits 15:0, in cycles
   * - 0x030
     - ``TRIM_ADDR``
     - RW
     - core
     - 0
     - region in bits 10:8, word in bits 7:0
   * - 0x034
     - ``TRIM_READ``
     - WO
     - core
     -
     - any write loads the trim word at ``TRIM_ADDR`` into the staging
       register
   * - 0x040 to 0x04C
     - ``TRIM_DATA0`` to ``TRIM_DATA3``
     - RW
     - core
     - 0
     - staging register bits 32k+31 to 32k; a write of ``TRIM_DATA3``
       writes the staging register to the trim word at ``TRIM_ADDR``
   * - 0x050
     - ``MBIST_CTRL``
     - WO
     - core
     -
     - bit 0 starts March C- on all ten SRAMs
   * - 0x054
     - ``MBIST_STATUS``
     - RO
     - core
     - 0
     - bit 0 busy, bit 1 done, bits 25:16 fail of SRAM 0 to 9 (trim 0 to 7,
       queue A, queue B)
   * - 0x100 + 0x20 r + 4 k
     - region r counter k
     - RO
     - core
     - 0
     - k = 0 ``placed``, 1 ``drop_pileup``, 2 ``drop_age``, 3
       ``drop_full``, 4 ``clusters``; 16 bits, saturating

``idle`` means that no hit is in flight in any tile, no slot is open, every
reorder queue, merge queue and queue SRAM is empty, the output holds no beat,
and ``REGION_EN`` is zero with every ``mx_ack`` low. The bit is set only after
that state has held through the tile, the column chain and the core's
counter, up to 30 ``clk`` cycles after the last condition is met (30 cycles
after the core reset ends, where all of them hold at once). ``STATUS`` shows
it two ``hclk`` edges later.

The reset values of ``WINDOW``, ``MAX_AGE``, ``CLOSE`` and ``RELEASE`` do not
meet the release rule of the specification at the built slot count, so
software must write all four before it enables a region.

``WINDOW``, ``MAX_AGE``, ``CLOSE``, ``RELEASE`` and ``FLUSH`` may be written
only while ``REGION_EN`` is zero and the block is idle. A write at another
time ends with ERROR and changes nothing. A start of MBIST is refused the same
way, and so is a start while MBIST is busy. MBIST leaves ``idle`` set, so the
settings may be written while it runs. While MBIST is busy, a write of
``REGION_EN``, ``TRIM_READ`` or ``TRIM_DATA3`` ends with ERROR.

A read of the write-only registers ``COMMAND``, ``TRIM_READ`` and
``MBIST_CTRL`` returns zero with OKAY.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - trim write and a hit on the same pixel
     - the region takes its SRAM port by holding ``mx_ack`` low for one
       cycle. A hit accepted before that cycle is corrected with the old
       trim, a hit accepted after it with the new one.
   * - trim read-back and hits
     - as a write: one ``mx_ack`` cycle is taken
   * - region disabled in mid-traffic
     - ``mx_ack[r]`` is low from the first ``clk`` edge after the
       ``REGION_EN`` write is answered (``hclk`` at 250 MHz or slower).
       Hits already accepted are processed, and the tile drains its clusters
       as usual.
   * - AHB access while the core is in reset
     - *core* registers answer ERROR; ``ID`` and ``STATUS`` answer
   * - two configuration writes in one crossing
     - cannot occur: the slave holds ``hreadyout`` low until each access is
       acknowledged
   * - ``cl_ready`` low for a long time
     - the queues fill, tiles stop opening slots and count the refused hits
       in ``drop_full``. The stall guard then refuses new slots even with
       room, as described below, and held clusters leave in time order
       however long ``cl_ready`` stays low.

The stall guard watches the watermark at the root of the merge tree, which
lies at or below the time of every cluster still in a tile or in the tree. A
stalled cycle is a cycle with ``cl_valid`` high and ``cl_ready`` low. In a
stalled cycle in which the watermark lags ``time_now`` by 2^18 units (16,384
cycles) or more, the tiles refuse new slots, and they take slots again in the
next cycle that is not stalled. This lag is reached about 16,384 -
``cfg_release`` / 16 cycles after the output queue has filled. Once the lag
reaches 2^21 units (131,072 cycles), whatever ``cl_ready`` does, the tiles
refuse new slots until every cluster made before the refusal began has
entered the output queue, which is no sooner than 2^14 units plus
``cfg_release`` after that start. The lag is not judged for 63 cycles after a
reset and after such a refusal ends. A refusal reaches the cluster units five
cycles after the cycle that decides it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` alone
     - every core register, the configuration, counters, slots, queues,
       the time base and the core side of the handshake; a pending AHB access
       to the core ends as given below
     - the fabric registers and the core's last answer to the fabric
     - 32 ``clk`` cycles and 8 ``hclk`` cycles
   * - ``hresetn`` alone
     - the AHB slave and the fabric side of the crossing; a core access in
       flight completes in the core and its answer is discarded
     - the configuration; hits keep flowing with it
     - 8 ``hclk`` cycles and 32 ``clk`` cycles
   * - both
     - everything
     -
     - as the longer of the two

``mx_ack`` and ``cl_valid`` are low from the first rising edge of ``clk``
after ``rst_n`` falls until software enables a region again, and ``cl_valid``
stays low until a cluster is ready. No port accepts a transfer while the logic
behind it is in reset. The trim SRAMs and queue SRAMs keep their contents over
a reset; software reloads the trims after MBIST.

The fabric learns of the core reset through a two-stage synchroniser, whose
first stage may take the fall of ``rst_n`` one edge late. An AHB access to a
*core* register whose data phase has not ended at the fourth rising edge of
``hclk`` after ``rst_n`` falls ends with ERROR. An access that ends at or
before that edge ends as it would without the reset, with the answer that the
core gave before the reset. A read then returns the value from before the
reset, and a write that ends with OKAY has been carried out and is cleared by
the reset. No request of the fabric is carried out after the core reset.

The fabric reset ends at the fourth rising edge of ``hclk`` after ``hresetn``
rises: two edges for the reset synchroniser and two more before the slave
samples a transfer. The fabric reset does not clear the synchronised copies of
the core's state. They follow the core through it and hold its state two
``hclk`` edges late, so a ``STATUS`` read at the edge where the fabric reset
ends gives the core's state like any later read. From the first
rising edge of ``hclk`` after ``hresetn`` falls until the fabric reset ends,
``hreadyout`` is high and ``hresp`` is OKAY, as AHB-Lite requires during
reset, and the slave samples no transfer. The master must start its first
transfer no earlier than the edge at which the fabric reset ends.

The core reset ends at the fourth rising edge of ``clk`` after ``rst_n``
rises. Regions stay disabled after it until ``REGION_EN`` is written. The
fabric learns of the release through a two-stage synchroniser, so a *core*
access that starts within three ``hclk`` edges after the core reset ends may
still answer ERROR; from the fourth edge on it is carried out.

Partition ports
---------------

``manor_tile`` has the parameter ``SLOTS``. All its inputs go to registers and
all its outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``, ``in_hit``
     - in
     - 1, 56
     - hit and trim, five cycles ahead of the cluster unit
   * - ``in_ready``
     - out
     - 1
     - backstop: low while the hit queue has four or fewer free entries
   * - ``in_stall``
     - out
     - 1
     - one pulse for each stall cycle of the cluster unit
   * - ``out_valid``, ``out_cluster``, ``out_time``
     - out
     - 2, 128, 48
     - up to two clusters and their 24-bit times; a cluster moves in every
       cycle that its valid bit is high. Lane 0 (``out_valid[0]``,
       ``out_cluster[63:0]``, ``out_time[23:0]``) holds the earlier cluster,
       and lane 1 is valid only together with lane 0
   * - ``out_mark``
     - out
     - 24
     - watermark
   * - ``out_ready``
     - in
     - 1
     - permission to send; a cycle in which the registered copy of
       ``out_ready`` is low loads no new cluster into the output register
   * - ``time_now``
     - in
     - 24
     - time base, aligned to the input register
   * - ``cfg_region``, ``cfg_window``, ``cfg_max_age``, ``cfg_close``,
       ``cfg_release``
     - in
     - 3, 8, 16, 16, 16
     - configuration, static while hits flow
   * - ``cfg_block``
     - in
     - 1
     - stall guard: refuse new slots, and stop the watermark bound 2^15
       units after the time at which it rose
   * - ``cfg_clear``
     - in
     - 1
     - clears the counters
   * - ``stat_placed``, ``stat_drop_pileup``, ``stat_drop_age``,
       ``stat_drop_full``, ``stat_clusters``
     - out
     - 16 each
     - saturating counters
   * - ``stat_idle``
     - out
     - 1
     - nothing in flight, no slot open, reorder queue and output empty
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
