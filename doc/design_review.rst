Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case. A second set of cases, S1 to S6,
came from a later reading of the plan and the requirements. The fix column
gives what the specification now says. The last column names the bench run
(``+test=NAME``), assertion or flow run that covers the case.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A global release horizon let a node pass 1000, 1008, 1002 from two
       tiles.
     - serious
     - Each tile sends a watermark, and nodes compare against the other
       input's head or watermark.
     - ``order`` (equal crossings in several regions, output order against
       the model); order check in every run
   * - R2
     - Both throughput figures passed with half the hits dropped.
     - serious
     - ``hits_per_cycle`` counts hits placed in a slot with the drop
       counters still, ``clusters_per_cycle`` counts every cycle of a window.
     - ``throughput``; goals in the limits
   * - R3
     - Two-entry node queues with a registered ready carry one cluster a
       cycle.
     - serious
     - Tiles send two clusters a cycle. Node queues are sized from their own
       registered loops.
     - ``throughput`` saturation phase
   * - R4
     - The bounding-box rule joined non-adjacent pixels.
     - serious
     - 8 x 8 bitmap per slot; a hit joins only next to a set pixel.
     - ``order`` (diagonal tracks with foreign hits in the box)
   * - R5
     - A full reorder queue let a later cluster leave before an earlier one.
     - serious
     - A slot opens only with a reserved reorder entry; refused hits are
       dropped and counted.
     - ``backpressure``, ``order`` (early-weighted clusters under
       back-pressure)
   * - R6
     - Late hits and hits held over a core reset broke the release rule.
     - serious
     - Age drop against ``cfg_max_age``; ``cfg_close`` and ``cfg_release``
       derived from it; matrix flushed with the core reset.
     - ``aging``, ``reset_core``
   * - R7
     - 16-bit time wrapped while clusters were held.
     - serious
     - 24-bit times in the tile and along the merge (see S2); MBIST and
       window writes need an idle block.
     - ``backpressure`` (``cl_ready`` low past 4,096 cycles)
   * - R8
     - MBIST with traffic in flight lost clusters and left zero trims.
     - serious
     - MBIST starts only idle with every region disabled, else ERROR.
     - ``mbist`` (pass, refused start)
   * - R9
     - Offset, product and sum overflowed after a bridge merge.
     - serious
     - ``cfg_window`` at most 255, 12-bit offset, 26-bit sum, rebase in the
       merge cycle, saturating fields with flags.
     - ``aging`` (widest window with chained merges), model comparison
   * - R10
     - The ``in_ready`` threshold was short by one or two hits.
     - serious
     - One ``mx_ack`` low cycle for each stall pulse; queue depth and
       backstop derived from the loop.
     - ``bridges``; hit queue overflow assertion in the cluster unit
   * - R11
     - The six-cycle latency held only until the first bridge.
     - serious
     - The hit queue sits behind the correction stages (see S4), so every
       hit reaches the cluster unit five cycles after acceptance.
     - ``bridges``; the correction stages have no stall input
   * - R12
     - A two-entry output skid buffer gave 1.33 beats a cycle.
     - serious
     - Three entries with the read stage.
     - ``throughput`` saturation phase
   * - R13
     - A bump checkerboard left no room for continuous M9 straps.
     - serious
     - Whole bump columns alternate between the rails.
     - top power grid run and IR map
   * - R14
     - The IR split gave the top too little.
     - serious
     - 2.1% at the top and 0.3% in the tile at measured power; bump rows
       start 22.5 um below the north edge.
     - IR runs at both levels and the per-instance sum
   * - R15
     - The root links are 184 um long.
     - minor
     - Stated; the root links get a register stage.
     - placed timing of ``tp_merge``
   * - R16
     - Clusters crossing a region boundary raise the output rate.
     - minor
     - The throughput traffic keeps clusters inside regions, and the output
       capacity is measured in saturation.
     - ``throughput``

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Ten clusters at one time in each of two regions: each node input waits
       for the other to be later, and the merge hangs.
     - serious
     - A head passes when the other input's head or watermark is equal or
       later; equal heads take the lower input first.
     - ``order`` (calibration pulse in regions 0 and 1); merge model
   * - S2
     - A 16-bit merge comparison wrapped after a 2.5 us output stall.
     - serious
     - Each cluster carries its 24-bit time to the root. After 16,384
       stalled output cycles the tiles refuse new slots, so held clusters
       stay within 2^23 units of each other.
     - ``backpressure``
   * - S3
     - A merge whose union does not fit the kept bitmap had no defined
       result.
     - serious
     - A member that does not fit stays open, flagged with the kept slot,
       and the hit goes to the earliest member that holds it.
     - ``aging``, model comparison
   * - S4
     - Two close merges put a hit into the cluster unit seven cycles after
       acceptance.
     - serious
     - The hit queue moved behind the correction stages, which never stall.
     - ``bridges``
   * - S5
     - Four-entry node queues overflowed behind the tile's registered ports.
     - serious
     - Node queues and their ready thresholds are derived from each link's
       registered loop.
     - ``order`` (five clusters in three cycles into a blocked node),
       ``throughput`` saturation phase, ``backpressure``; merge model
   * - S6
     - Chained merges put a cluster's time four windows before the kept
       ``t_first``.
     - serious
     - The merge keeps the earliest ``t_first`` and rebases the other sums
       to it, so no hit lies more than one window before it.
     - ``aging``, model comparison

Changes after the plan
----------------------

Work after the plan changed the architecture in the places below. Each change
was checked against the failing case that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The first synthesis gave 55,298 cells a tile at 16 slots, against
       26,000.
     - minor
     - ``SLOTS`` set to 12, the low end of the accepted range. The tile
       stays at about 45,000 cells; the estimate is not reached.
     - synthesis record ``tile-synth-1``; size check of the partition
   * - C2
     - In an eight-member merge the time-out scan closed the kept slot six
       cycles into the sequence, so one member was never merged.
     - serious
     - Members of a merge sequence are held out of the scan until it ends;
       the release rule gains the longest hold (2 ``SLOTS`` + 13 cycles).
     - ``bridges``
   * - C3
     - Half and root node queues of four entries lost a beat for good when an
       input missed one transfer at an input rate of two; output 1.980
       clusters a cycle at seed 2.
     - serious
     - Six entries with the ready threshold unchanged.
     - ``throughput`` at seeds 1, 2, 3 and 7
   * - C4
     - The forwarded watermark was the smaller of the two inputs' bounds only,
       and fell by up to five units in the merge model.
     - serious
     - The smallest of both marks and both heads, before the pass.
     - merge model; ``order``
   * - C5
     - ``mx_ack`` stayed high for three edges after ``rst_n`` fell, because
       the core reset reaches each column through a pipeline.
     - serious
     - A reset synchroniser per column clears the ``mx_ack`` register.
     - ``reset_core``, ``reset_both``
   * - C6
     - The counter select and the counter chain were registered once in each
       half of the strip, so a read passed through four columns as wires;
       placed, the path from the select register in column 0 through column 3
       and back missed the period by 226 ps (top-place-4) and by 1.6 ns once
       the region logic was held below its SRAM (top-place-5).
     - serious
     - Both are registered in every column. A read of column c passes
       2 c + 2 registers, at most 16, within the 24 cycles that the
       configuration waits.
     - ``ahb`` (every counter of every region read back)
   * - C7
     - Synthesis merged the time base's column registers into one per signal,
       which then drove all eight columns across the strip, because the keep
       attribute named a module that synthesis had renamed.
     - minor
     - The attribute is set by pattern, and synthesis stops if it matches
       fewer than the 43 registers.
     - top synthesis log; ``u_time`` has 8 column copies of each register
   * - C8
     - The configuration bus was registered in columns 0 and 4 only, so its
       fields crossed three columns as wires. Placed, the path from the
       ``max_age`` register of column 0 to the tile of column 2 and to the
       register of column 4 missed the period by 551 ps (top-place-6).
     - serious
     - The bus is registered in every column, trim write data included.
       Column r sees each pulse r + 1 cycles after the core-side register,
       so pulses keep their order and spacing.
     - ``ahb``, ``reset_core``, ``reset_both`` (trim writes and read-backs in
       several columns); top-place-7
   * - C9
     - The trim read-back took the SRAM words of four columns to one capture
       register in the middle of each half. Placed, the strobe of column 1
       reached it 414 ps late (top-place-6).
     - serious
     - A 128-bit read-back chain through the columns: in the cycle of its
       strobe a column puts its SRAM word on the chain, otherwise it passes
       its neighbour's word. The configuration waits 24 cycles, and the
       slowest read, of column 7, needs fewer.
     - ``ahb``, ``reset_core``, ``reset_both``; assertion ``one_word`` in
       ``tp_region``; top-place-7
