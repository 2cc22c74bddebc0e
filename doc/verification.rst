Verification
============

The top-level testbench ``manor_tp_tb`` drives ``manor_tp`` through its ports
only and compares every cluster that leaves the block with a reference model
written from :doc:`specification`. Verilator builds it with ``--binary
--timing``. Each run is chosen by ``+test=NAME``, or by several names joined
by commas, which run in turn, each from its own power-up reset with the
bench's model and settings cleared; ``+seed=N`` changes the traffic and the
phase of ``hclk``. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and
its count of errors. The sign-off bench, whose runs gate simulation and
mutants repeat, joins its seventeen short tests into twelve runs
(``design.json``): ``smoke,order``, ``ahb,mbist`` and
``aging,queue_wait,reorder_room,lone_flush`` share a run, and the others run
alone.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/manor_model.sv``
     - package ``manor_model_pkg`` with the walk correction, the weight, one
       cluster slot and the model of one region
   * - ``tb/manor_scoreboard.sv``
     - package ``manor_scoreboard_pkg`` with the expected clusters as a
       multiset, the output order and the cluster word checks
   * - ``tb/manor_traffic.sv``
     - package ``manor_traffic_pkg`` with the random source, one hit lane per
       region, cluster shapes and merge patterns
   * - ``tb/ahb_master.sv``
     - AHB-Lite master for single transfers, which starts no transfer before
       the fabric reset has ended
   * - ``tb/manor_tp_tb.sv``
     - clocks, resets, hit driver, output monitor, register tasks and the
       runs

The files are compiled in the order of the table. ``clk`` takes its period
from ``+period_ns``. ``hclk`` has a period of 4.0 ns and a start offset that
depends on the seed. Resets change 0.3 of a ``clk`` period after a rising
edge, and every ``hclk`` edge keeps at least 0.1 ns from a ``clk`` edge and
from a reset change. A watchdog ends a run once a test has taken 60,000
``clk`` cycles (695,361 in ``long_stall``), and a run also ends after its
twentieth error.

Every run that sends hits first runs MBIST, which leaves the trim SRAMs at
zero, and then loads one trim word per region (column 1, rows 0 to 7) where it
needs trims. Loading all 2,048 words would take longer than the runs
themselves. The bench refuses to send a hit on a word whose contents it does
not know. Every configuration under which it sends hits is checked against
the configuration rules with ``SLOTS`` = 12, the value the partition is built
with, so ``cfg_release`` is at least ``cfg_close`` + ``cfg_window`` + 640
units. The register tests of ``ahb`` and the reset sweeps write other values,
and the reset values break this rule, but no hit is sent under them. The
traffic of the exact phases keeps at most twelve slots open in a region.

Reference model
---------------

The bench counts the rising edges of ``clk`` since ``rst_n`` was first sampled
high, so it knows T(n) for every accepted hit. The model of a region takes the
hits in acceptance order and applies the pileup and age drops, the walk
correction with the weight table R, and clustering rules 1 to 4. A slot is
closed in the model once T(n) - ``t_first`` exceeds ``cfg_close``, which the
configuration rules make safe because no later hit can reach it. The cluster
time is found with the biased division of the specification, and the model
keeps the full 24-bit ``t_c`` of each cluster.

The model has no slot limit, so a comparison is exact only while no hit is
refused a slot beyond those the bench expects (the stall guard). In a phase
with refusals the bench checks the accounting instead.

The specification leaves a few points open. The bench takes them as follows:

- The kept slot gets ``merged`` when another slot merges into it, and the
  merged slot's flags are joined into it.
- The biased quotient is clipped to 0 to 8,191, and either clip sets
  ``sat_sum``.
- Register bits above a field read as zero, and reads of write-only registers
  are not checked.
- The stall guard counts consecutive cycles in which a beat waits with
  ``cl_ready`` low, and a refused hit is counted in ``drop_full``.
- A cluster needs at least 14 cycles from its release edge, the first edge n
  with T(n) - t_c > ``cfg_release``, to the edge at which its beat moves, as
  the specification states. The bound is checked exactly, because a looser
  one would not see a tile that releases half a cycle early.

Reset timing
------------

The bench checks the reset rules of :doc:`interface` at the edges below.
Edge counts start at the first rising edge after the reset input changes.
``hreadyout`` and ``hresp`` are sampled at rising edges of ``hclk``, and
``mx_ack`` and ``cl_valid`` at the falling edge of ``clk`` that follows each
rising edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - check
   * - ``rst_n`` falls
     - ``mx_ack`` and ``cl_valid`` are low after the first ``clk`` edge, and
       ``mx_ack`` stays low until ``REGION_EN`` is written with a region
       enabled. ``cl_valid`` stays low until a hit has been accepted.
   * - ``rst_n`` falls during a *core* access
     - the access ends with ERROR if its data phase ends after the fourth
       ``hclk`` edge. One that ends at or before that edge ends with OKAY,
       and a read returns the value from before the reset. The registers
       then read their reset values, and regions stay disabled until
       ``REGION_EN`` is written, also after a write that ended with OKAY.
   * - ``hresetn`` falls
     - ``hreadyout`` is high and ``hresp`` OKAY from the second ``hclk``
       edge through the fourth edge after ``hresetn`` rises.
   * - ``hresetn`` rises
     - the first transfer starts exactly at the fourth ``hclk`` edge and
       completes with the right data, also when it reads a *core* register.
       A ``STATUS`` read at that edge shows the state of the core as it is,
       under traffic, idle, in reset or running MBIST.
   * - ``rst_n`` rises
     - a *core* access that starts at the fourth ``hclk`` edge after the
       core reset has ended (``clk`` edge 4) is carried out. In the sweeps an
       access starts at the first, second, third or fourth such edge, and
       before the fourth it may answer ERROR instead of the reset value.

``hreadyout`` comes from a register and can follow ``hresetn`` only at the
first edge after the fall, so the value sampled at that edge is not checked.
At power-up the reset synchronisers see no falling edge, and these checks
start one edge later. A transfer driven while the slave is in reset is not
tried, because the master must not start one.

Checks in every run
-------------------

- Clusters leave in non-decreasing ``t_c`` over the whole output, compared as
  times counted from the end of the core reset, so that a cluster held for
  more than 2^23 units is still ordered right. The time of a cluster is that
  of its model cluster, whose 24-bit ``t_c`` is extended against the edge at
  which the model closes it, or else the value nearest the previous cluster
  with the same 16 low bits.
- The low word of a beat holds a cluster, an empty word is all zeros, and
  ``cl_valid`` and ``cl_data`` hold until the beat moves.
- Every cluster word is well formed: its box fits 8 x 8 pixels, its weight sum
  lies between its size and 255 times its size unless saturated, and a merged
  cluster has at least two hits.
- In an exact phase every cluster equals one model cluster and none is left
  when the block is idle (regions disabled, ``STATUS`` idle).
- No cluster of the model leaves earlier than the release latency given
  above allows.
- After the drain, ``drop_pileup`` and ``drop_age`` equal the model, ``placed``
  plus the three drop counters equals the hits accepted, ``clusters`` equals
  the clusters sent, and ``placed`` equals the sum of their sizes. Where every
  phase since the last clear was exact, ``placed`` and ``drop_full`` equal the
  model as well.
- The reset checks above hold, an ERROR response lasts two cycles, and no
  access waits for ever.

Runs
----

The runs use seed 1 except the three reset runs, which use seeds 3, 4 and 7
so that each meets ``clk`` at another ``hclk`` phase, and ``reset_pending``,
which runs with seeds 1 and 20. The rising edge of ``hclk`` then comes 0.18 ns
after a rising edge of ``clk`` with seed 1, 0.10 ns after with seed 3, and
0.21 ns, 0.37 ns and 0.39 ns before with seeds 4, 7 and 20. A reset therefore
falls 0.12 ns after an ``hclk`` edge with seed 1 and 0.31 ns before one with
seed 20.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - traffic and checks
     - findings covered
   * - ``smoke``
     - Reset values, then random clusters with merges, pileup and stale hits
       in all regions, with ``cl_ready`` high three cycles in four. Exact.
     - R4, R9 (model comparison)
   * - ``throughput``
     - Every region offers a hit every cycle for 4,096 cycles, in clusters of
       mean size four in readout order and without bridges. The run prints
       ``hits_per_cycle`` (hits placed over 4,096) and fails below 8.0 or on
       a refused slot. Single-hit clusters then flood every region, and
       ``clusters_per_cycle`` is taken over 1,024 cycles once every tile
       holds releasable clusters. It fails below 2.0. Last, regions 0 to 3
       each send more than 2,048 single-hit clusters, and their ``clusters``
       counters must equal the clusters that left the block.
     - R2, R3, R12, R16, S5
   * - ``virus``
     - Every region sends a hit every cycle from three interleaved patterns,
       with frequent merges of two, four and eight slots and most slots open.
       Exact when no slot is refused, otherwise accounting. No figure.
     - R10 (power load)
   * - ``bridges``
     - Two-slot merges far enough apart that the hit queue empties between
       them, with ``mx_ack`` low exactly once for each stall cycle. Then
       merges of up to eight slots back to back, members that do not fit the
       kept bitmap and hits outside it, with no accepted hit lost and
       ``mx_ack`` low at least once for each stall cycle. Two sets of waves
       with ``cfg_window`` = 8 follow, each wave opening all twelve slots in
       order, and eleven waves take each of the 66 pairs of slots once. In
       the first set a hit merges a slot into the lower slot of the pair,
       which has the earlier key, and whose bitmap holds the higher slot but
       not the reverse. In the second set a hit outside the kept bitmap is
       held by three members that do not fit it, the latest and a pair of
       slots. The lower slot of the pair holds the earlier key in half of the
       waves and the later key in the other half. Then a hit right behind a
       two-slot merge touches only the slot merged away, and a hit outside
       the kept bitmap has one other member, which neither fits nor holds it.
       Two waves then fill all twelve slots with lines of eight pixels, along
       rows and then along columns, and a hit beside the pixels of one line
       but outside its bitmap belongs to the neighbouring line. Last, two
       waves open all twelve slots in pairs and merge each pair with a hit
       between them, so that each slot is the kept slot once. Right behind
       each merging hit comes a hit that touches only the slot merged away.
       Its match runs while the merge is written, so it reaches the kept slot
       only through the forwarded merge. Exact.
     - R10, R11, S3, S4
   * - ``order``
     - Ten clusters at one time in regions 0 and 1 and two in every other
       region, the 1000, 1002 and 1008 case across two tiles, diagonal tracks
       with foreign pixels inside their box and early-weighted clusters. The
       early-weighted clusters are then repeated with ``cl_ready`` low and
       the reorder queues full. Then ten single-hit clusters at one time in
       each of regions 0 to 6, which their tiles release two a cycle. The
       other input of each merge node holds a head one unit or one cycle
       earlier, an equal head, or nothing. Last, regions 2 to 7 fill the
       output with ``cl_ready`` low, and region 0 sends ten clusters and
       then ten more at one time, the second ten together with six in region
       1, into a node that cannot pass them. Regions 0 and 1 are exact. In
       between, pairs of single-hit clusters at random times leave one region
       at a time into an empty output, with ``cfg_release`` = 1,048, so that
       the release latency is checked on the shortest path. Then every tile
       holds back 27 clusters with ``cfg_release`` = 2,408. Most open with a
       light hit and take a heavy one 250 units later, and every fifth is a
       single hit that closes after them but has an earlier t_c than the last
       four or five. Over two rounds these insertions shift every entry of
       the reorder queue, the deepest with 26 entries held. The run ends with
       28 single-hit clusters in every tile, which fill its reorder queue.
       A slot opens while one entry is free, counting the opens and merges of
       every hit decided before it, so the last two open in consecutive
       cycles and the last cluster is inserted at the tail in entry 27.
       Exact.
     - R1, R4, R5, S1, S5
   * - ``backpressure``
     - ``cl_ready`` stays low for 16,700 cycles. Regions 0 to 3 fill their
       tiles and must count refusals. Regions 4 to 7 keep room. Clusters on
       the same pixels and 16-bit times 4,096 cycles apart stay apart, a hit
       at 15,800 stalled cycles is placed, a hit after 16,684 is refused, and
       a hit after the stall is placed again.
     - R5, R7, S2, S5
   * - ``ahb``
     - Reset value and read-back of every register, unused bits, ERROR for
       byte, halfword and doubleword sizes, unaligned and unmapped offsets and
       writes of read-only registers. Idle-only writes and MBIST start are
       refused while enabled or busy, and core registers while the core is in
       reset. A trim write and read-back on the word that hits are using take
       one ``mx_ack`` cycle each, with the old trim before and the new trim
       after. The same follows in regions 7 and 0, the two ends of the
       read-back chain, where each word is read back over the other in the
       staging register and all four data words are compared. Region 3 keeps
       its ``mx_ack`` high meanwhile. A region is disabled in mid-traffic, and
       ``COMMAND`` clears the counters.
     - R7, R8
   * - ``mbist``
     - MBIST start is refused while enabled and while not idle. It passes on
       all ten SRAMs, refuses writes while busy, shows in ``STATUS`` and
       leaves the trims at zero. Traffic afterwards is exact, and a second
       MBIST after traffic passes.
     - R8
   * - ``reset_core``
     - ``rst_n`` alone at minimum length in random mid-traffic, with ``ID``
       and ``STATUS`` answering during it and a *core* access at the fourth
       ``hclk`` edge after it ends. Every core register returns to its reset
       value, the trims stay and traffic afterwards is exact. ``rst_n`` is
       then asserted at 28 points, 1.25 ns apart, of a core register access.
     - R6
   * - ``reset_fabric``
     - ``hresetn`` alone at minimum length while hits flow, with ``STATUS``
       read by a transfer whose address phase is taken at the edge where the
       fabric reset ends, and again two ``hclk`` edges later. The
       configuration stays and the clusters are exact across every reset.
       ``hresetn`` is then asserted at 28 points of a read or write that
       crosses to the core, whose write may or may not have landed, each
       followed by a *core* access at that edge. Last, fabric resets while
       the block is idle, while the core is in reset and while MBIST runs
       across the reset, each with the same two ``STATUS`` reads and a *core*
       access after it. Both reads must show bits 2:0 as 0x2 when idle and
       0x6 during MBIST, which is still busy after them.
     - reset rules of :doc:`interface`
   * - ``reset_both``
     - Both resets together at minimum length from a random state, with
       ``ID`` read at the edge where the fabric reset ends, and during MBIST.
       Then the sweep of both across a core access.
     - R6, R8
   * - ``aging``
     - Hits with ages of -1, 0, 1, ``cfg_max_age`` and one above it, and far
       in the past and future. ``cfg_window`` of 255 with eight-slot merges,
       slots merged into an ever earlier kept slot, members that do not fit,
       and size and weight sum saturation. A hit pair is then placed behind
       ten open slots with its second hit exactly ``cfg_window`` from the
       first, one unit beyond, or further, on either side, for windows of
       255, 129 and 50. Four waves with ``cfg_window`` = 40 then open all
       twelve slots and send each second hit a dozen hits later, so that the
       slot's own compare decides, on a window bound of 0 or 255 or one unit
       beyond it. A second hit beyond the window is refused for want of a
       slot. Clusters of 1 to 40 hits follow, with weighted offset sums
       beyond 2^21 of either sign, some through a merge with a slot opened
       200 to 255 units later. Then 96 clusters in every region merge a
       light hit with a slot opened 256 to 510 units later, so that t_c lies
       up to 765 units after ``t_first``, the second quotient digit reaches
       three and the weight sums reach 7,656. Last come the largest
       walk correction (slope 255, dt 4,095) and the extreme trim offsets.
     - R6, R9, S3, S6
   * - ``queue_wait``
     - Region 0 at the least ``cfg_close`` of the configuration rules
       (``cfg_window`` 32, ``cfg_max_age`` 256, ``cfg_close`` 416), one hit a
       cycle. Six, seven or eight slots open, then a slot X with a hit of age
       256, 240 or 224. The next hit meets every one of the first slots and
       stalls the cluster unit for five to seven cycles, and the hit right
       behind it joins X at the edge of the window with the same age. Each of
       the nine cases must give one cluster of two hits at (12,100) and
       (12,101). Exact.
     - configuration rules of :doc:`specification`
   * - ``reorder_room``
     - Region 0 with ``cfg_release`` = 30,000, so that every cluster keeps its
       reorder entry until the phase drains. Single-hit clusters 40 cycles
       apart, whose slots close before the next hit: of 32, exactly 28
       (``SLOTS`` + 16) are placed and 4 refused. Then 26 such clusters and
       two opens in consecutive cycles onto the last two entries. Then 26,
       two opens, a hit that merges them and frees an entry, and in the next
       cycle an open that must take it. A later hit is refused after each
       fill. Exact.
     - sizes of :doc:`specification`
   * - ``lone_flush``
     - Region 0 sends one single-hit cluster with ``cfg_flush`` = 600 and
       ``cfg_release`` = 904, and the region is disabled once the hit is
       taken. The cluster waits alone in the queue SRAM, so ``STATUS`` must
       read not idle at every read until 40 cycles before the earliest edge
       at which it may leave, and a write of ``FLUSH`` in the middle of the
       wait must end with ERROR and leave 600 in it. The cluster must leave
       on its own, with an empty word in ``cl_data[127:64]``, no earlier than
       600 cycles and within 800 cycles after its hit was offered; then the
       block must turn idle. Exact.
     - flush of :doc:`specification`, ``idle`` and the write rule of
       :doc:`interface`
   * - ``long_stall``
     - Regions 0 to 5 send a single-hit cluster every five cycles.
       ``cl_ready`` falls after 200 cycles and stays low for 530,288 cycles,
       so the queues fill, the tiles count refusals, and every held cluster
       is more than 2^23 units old when ``cl_ready`` rises. No hit is sent
       after the first 3,000 stalled cycles. Every held cluster must then
       leave within one cycle each plus 64, since each beat carries at least
       one cluster, and ahead of any cluster of the four hits that region 7
       offers at the rise, which the stall guard may refuse. Each of regions
       0 to 5 and 7 must then place a hit, and every hit that region 7
       placed must leave. The stall is checked by accounting. Bit 21 of the
       time base rises again at edge 655,361, and regions 0 and 1 then send
       random clusters for about 2,000 cycles (``cfg_window`` 32,
       ``cfg_close`` 336, ``cfg_release`` 1,008), all of which must be taken
       before the bit falls. Exact. The run takes about 660,000 cycles and
       170 s, so ``make check-long-stall`` runs it apart from the sign-off
       bench.
     - ``cl_ready`` low for a long time in :doc:`interface`, time base of
       :doc:`specification`
   * - ``reset_pending``
     - ``rst_n`` falls at 28 successive ``clk`` edges of a ``REGION_EN`` write
       of 0xA5, from before the transfer starts until after its answer. A
       write that ends after the fourth ``hclk`` edge of the reset must end
       with ERROR, and one that ends at or before it with OKAY.
       ``REGION_EN`` must read 0 at the fourth ``hclk`` edge after the core
       reset and 100 cycles later, and ``mx_ack`` must stay low throughout.
     - reset rules of :doc:`interface`

R13 and R14 concern the power grid and are covered by the IR runs, not by the
testbench. The latency of a single hit is not visible at the ports. It is
covered through the ``mx_ack`` accounting of ``bridges``, since a hit queue
that always drains back holds no hit for more than one extra cycle.

Faults the bench must catch
---------------------------

``make check-bench-faults`` builds the bench on a copy of the RTL with one
line changed, for each row of ``tests/cases/bench_faults.tsv``, runs the
sign-off run that the row names, and fails unless every run fails. A row
whose text is not on its line, or a build that fails, also fails the check.
The table holds faults that the sign-off bench once passed:

- ``tp_queue``, the register ``empty``: with ``&&`` before
  ``!read_landing`` turned into ``||``, the queue reports empty while a
  single cluster waits for its flush, so the block turns idle with the
  cluster inside. ``lone_flush`` catches it (``top-faults-1``): ``STATUS``
  shows idle 144 cycles after the hit was offered, a write of ``FLUSH`` ends
  with OKAY, and the cluster then leaves too early. The same fault also
  reports empty for the one cycle in which a pair that has landed in a queue
  with an idle output is read, but ``idle`` needs 15 cycles of empty, and the
  merge tree is not empty in the cycles before, so that part alone reaches
  no output.

``make check-selftest`` runs the check on
``tests/cases/bench_faults_neutral.tsv``, whose change swaps the two pointer
compares of the same line and alters no output, and requires the check to
fail.

Not checked
-----------

The 24-bit time base wraps after about one million cycles, which no run
reaches. Bit 19 of the time base first rises 32,768 cycles after a core
reset, and only ``long_stall`` runs that long, so bits 19 to 23 are set only
there. Its hits are taken with bit 23 set after the stall, and with bits 23
and 21 set in regions 0 and 1 at the end of the run. Bits 19, 20 and 22 are
set only while no hit is sent. The counters saturate at 65,535, which
would take as many hits in one region. The scan ports are not checked, and
no run reads back a trim word of region 2 or 4. The ``cfg_flush`` delay is
checked only between bounds (``lone_flush``), since the edge at which a
cluster is written into the queue SRAM is not visible at the ports: the run's
cluster leaves 702 cycles after its hit was offered (``top-rtl-2``), so a flush up to 102
cycles early or 98 cycles late would pass as well.

The runs have no delays, so a fall of ``rst_n`` within the path skew of an
``hclk`` edge, which two registers of the slave could see apart, is not
reproduced in ``reset_pending``. Only the stale write or the hung access that
such a split would leave is checked. For the same reason the first stage of
the slave's synchroniser always takes the fall of ``rst_n`` at the first
``hclk`` edge, so a *core* access across the fall ends with OKAY by the third
edge or with ERROR at the fifth. An access that ends at the fourth edge needs
a late first stage and is not reached, and the bench checks only the bound
that the interface gives.

The trim read-back of region 7, the slowest read of the read-back chain, is
checked in ``ahb``. With the wait for a slow access cut from 24 to 17 cycles,
``ahb`` fails on all four data words, the first with ``trim read-back of
region 7: 040 reads 10f80ffc, expected 0f010b08``, and the other sixteen
runs of the bench as it then stood give the same results as with 24 cycles. With 18 cycles ``ahb`` passes.

Some faults of ``tile_cluster`` cannot reach the ports. A merge sequence
takes its sources latest member first and then in slot order, so a source in
a lower slot than the best member so far can only follow the latest member,
whose ``slot_before`` bit is then already set. The two carry-save rows of the sum
unit's product never both hold bit 21. A merge multiplies a weight sum below
8,192 by a key distance of 0 to 510, so its rows add up to less than 2^22,
and a hit multiplies a weight below 256 by an offset of -256 to 255, whose
rows share no bit above 15.
