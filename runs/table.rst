Runs
====

Setup slack is at SS and hold at FF. Up to detailed placement the clocks are
ideal and the parasitics are the placement estimate. After the clock tree the
clocks are propagated, and after detailed routing the parasitics are
extracted. Overflow up to placement is the router-congestion overflow of the
last routability pass of global placement, and from the route stage on it is
the global router's final overflow. Area is standard-cell area including taps,
without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile-synth-1
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7354
   * - tile-gpl-1
     - tile
     - global placement
     - -937
     - -2,893,726
     - not run
     - 7.7
     - not run
     - 8549
   * - tile-synth-2
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6491
   * - tile-gpl-2
     - tile
     - global placement
     - -108
     - -112,969
     - not run
     - 5.8
     - not run
     - 7315
   * - tile-synth-3
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6351
   * - tile-place-1
     - tile
     - detailed placement
     - +0.2
     - 0
     - +7.6
     - 10.1
     - not run
     - 7141
   * - tile-synth-4
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6279
   * - tile-place-2
     - tile
     - detailed placement
     - +2.4
     - 0
     - +6.8
     - 15.6
     - not run
     - 7040
   * - tile-synth-5
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6312
   * - tile-place-3
     - tile
     - detailed placement
     - +1.2
     - 0
     - +5.6
     - 6.7
     - not run
     - 7100
   * - top-synth-1
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7678
   * - top-gpl-1
     - top
     - global placement
     - -2558 (flow mode)
     - -11,099,382
     - not run
     - not measured
     - not run
     - 10068
   * - top-place-1
     - top
     - detailed placement, no timing repair
     - -497
     - -2,964,989
     - -17.3
     - not measured
     - not run
     - 10068
   * - tile-synth-6
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6294
   * - tile-place-4
     - tile
     - detailed placement
     - +0.3
     - 0
     - +6.1
     - 15.1
     - not run
     - 7008
   * - tile-cts-1
     - tile
     - clock tree, timing repair
     - -1.7
     - -1.7
     - +18.9
     - 
     - not run
     - 7655
   * - tile-route-1
     - tile
     - detailed route, fill, GDS
     - -15.7
     - -177
     - +16.4
     - 0
     - 0
     - 7678
   * - tile-eco-1
     - tile
     - ECO repair on extracted parasitics, detailed route unfinished
     - +2.3 (repair estimate)
     - 0 (repair estimate)
     - +16.4
     - 0
     - not measured
     - 7678
   * - top-place-2
     - top
     - detailed placement, no timing repair
     - -1,189
     - -2,607,004
     - -12.4
     - not measured
     - not run
     - 9939
   * - top-route-1
     - top
     - clock tree and repair (propagated clocks); global route stopped unconverged
     - -919
     - -3,460,796
     - -177
     - 652,163 (global route, first pass)
     - not run
     - 11789
   * - top-cts-2
     - top
     - clock tree and repair on the pipelined RTL (propagated clocks, hold at SS)
     - -973
     - -1,405,378
     - -277
     - not measured
     - not run
     - 13558
   * - top-place-3
     - top
     - detailed placement with timing repair, pipelined RTL (the time base keep did not take, see top-place-4), views of the routed partition before its ECO
     - -368.6
     - -466,299
     - -13.1
     - 543,118 (global route, 3 passes)
     - not run
     - 121843 (53%)
   * - tile-eco-2
     - tile
     - first ECO round on extracted parasitics, detailed route, extraction
     - -10.8
     - -57.6
     - +14.0
     - 0
     - 0
     - 7679
   * - tile-eco-3
     - tile
     - second ECO round (sizing and swaps), detailed route, extraction, GDS
     - +8.1
     - 0
     - +15.7
     - 0
     - 0
     - 7680
   * - top-place-4
     - top
     - detailed placement with timing repair, exclusive fences at the channel pins
     - -226.4
     - -4,985
     - -6.0
     - 491,662 (global route, 3 passes)
     - not run
     - 121606 (52%)
   * - top-place-5
     - top
     - as top-place-4, with each region's logic fenced below its SRAM after global placement
     - -1,592.8
     - -861,975
     - -4.9
     - 168,621 (global route, 3 passes); 0 after 13 passes
     - not run
     - 121580 (52%)
   * - top-place-6
     - top
     - detailed placement with timing repair, column fences in global placement, counter chain registered per column
     - -550.8
     - -420,216
     - -13.1
     - not converged after 18 passes (global route, stopped)
     - not run
     - 121900 (53%)
   * - top-place-7
     - top
     - detailed placement with timing repair, configuration bus and trim read-back registered in every column
     - -145.0
     - -19,127
     - -13.4
     - 67,258 (global route, 4 passes)
     - not run
     - 122854 (53%)
   * - top-cts-9
     - top
     - clock tree, macro taps and gates re-hung, setup and hold repair (hold buffers at 2%)
     - -287.1
     - -533,378
     - -200.1
     - 
     - not run
     - 124021 (53%)
   * - top-route-2
     - top
     - global route of top-cts-9, stopped at pass 19 of 50 when the session's runs ended; with the clock nets' spacing rule taken off, 99,444 after 2 passes
     - 
     - 
     - 
     - not converged after 19 passes (no figure printed)
     - not run
     - 
   * - top-place-8
     - top
     - detailed placement, merge nodes moved from under the column channels
     - -311.4
     - -26,254
     - -12.3
     - 90,088 (global route, 2 passes)
     - not run
     - 122864 (53%)
   * - top-place-9
     - top
     - detailed placement, each region's logic in a fence of its own in the band
     - -93.6
     - -7,428
     - -1.5
     - 17,523 (global route, 2 passes)
     - not run
     - 123132 (53%)
   * - top-cts-10
     - top
     - clock tree of top-place-9, macro taps and gates re-hung, setup and hold repair (hold buffers at 2%)
     - -248.2 (clk); -327.8 on the flow mode's scan enable
     - -440,952
     - -241.1
     - 
     - not run
     - 124254 (53%)
   * - top-route-3
     - top
     - global route of top-cts-10, then repair; the setup repair at global route was stopped after 300 of 4,408 endpoints and the hold repair after 86 buffers in 7 minutes, and the stage restarted with the electrical repair alone
     - -407.2 (global route parasitics, before repair)
     - 
     - -292.9
     - 0 after 15 passes
     - 42,319 after the first detailed pass; stopped in the second when the session ended
     - 
   * - top-place-10
     - top
     - trial of detailed placement with the sram address logic in the channel, not adopted (``runs/top-place-10.rst``)
     - -123.0
     - -2,228
     - -12.9
     - not checked
     - not run
     - 123110 (53%)
   * - top-place-11
     - top
     - trial of detailed placement with the matrix logic to the first registers and to the sram address in the channel, not adopted (``runs/top-place-10.rst``)
     - -333.4
     - -2,900
     - -10.9
     - not checked
     - not run
     - 123090 (53%)
   * - top-cts-11
     - top
     - trial of the clock tree with trunks to the tiles and delay chains balancing the register tree, then setup and hold repair (hold buffers at 2%), not adopted (``runs/top-cts-11.rst``)
     - -345.1 (clk)
     - -416,875 (every group, with the flow mode's scan enable)
     - -196.8
     - 
     - not run
     - 124337 (53%)
   * - top-cts-12
     - top
     - top-cts-11 with the test_mode repeaters built at the start of the tree stage, not adopted (``runs/top-cts-11.rst``)
     - -270.6 (clk)
     - -254,303 (every group, with the flow mode's scan enable)
     - -192.3
     - 
     - not run
     - 124338 (53%)
   * - top-cts-13
     - top
     - top-cts-12 with every tree buffer and clock gate held through the repairs (``runs/top-cts-11.rst``); the tree for the next route
     - -223.1 (clk)
     - -130,135 (every group, with the flow mode's scan enable)
     - -100.5
     - 
     - not run
     - 124338 (53%)
   * - top-route-4
     - top
     - global route of top-cts-10 and electrical repair (saved as its own stage), then detailed routing at 8 threads, stopped after 27 passes as not converging (``runs/top-route-4.rst``)
     - -429.0 (every group, global route parasitics, after the electrical repair)
     - -1,015,103
     - -292.9
     - 0 after 15 passes
     - 42,374 after the first pass, 173 after the twenty-fifth, 603 after the twenty-seventh
     - 124424 (53%)
   * - top-groute-13
     - top
     - global route of top-cts-13 on the trial branch, stopped by the router with overflow left (GRT-0116) (``runs/top-cts-11.rst``)
     - 
     - 
     - 
     - 83 after 50 passes, all at the queue SRAMs
     - not run
     - 
   * - top-route-5
     - top
     - detailed routing of top-route-4's global route at 8 threads, bounded to 18 passes; fill then stopped the stage (DPL-0050, no LVT fillers) and the route was lost (``runs/top-route-5.rst``)
     - not measured
     - 
     - 
     - 0 (top-route-4's global route)
     - 42,374 after the first pass, 260 after the seventeenth, 1,549 after the eighteenth; no database
     - 
   * - top-place-11
     - top
     - placement with the queue over its SRAMs and the channel between them free of cells (``runs/top-place-11.rst``)
     - -130.5 (clk)
     - -41,031 (every group)
     - 
     - 
     - not run
     - 123129 (53%)
   * - top-place-12
     - top
     - top-place-11 with each trim SRAM's address and enable drivers moved beside its pins, trial branch ``trial-sram-inputs``, not adopted (``runs/top-place-11.rst``)
     - -119.9 (clk)
     - -45,167 (every group)
     - 
     - 
     - not run
     - 123128 (53%)
   * - top-cts-14
     - top
     - trial tree of top-cts-13 on top-place-11, pad buffers counted as 28 ps (``runs/top-place-11.rst``)
     - -235.7 (clk)
     - -175,173 (every group, with the flow mode's scan enable)
     - -79.4
     - 
     - not run
     - 124341 (53%)
   * - top-groute-14
     - top
     - global route and electrical repair of top-cts-14; timing read in the functional mode (``runs/top-place-11.rst``)
     - -442.1 (every group, global route parasitics)
     - -707,928
     - -394.8
     - 0 after 12 passes
     - not run
     - 124524 (53%)
   * - top-cts-15
     - top
     - top-cts-14 with registers far from their leaf rehung (``runs/top-place-11.rst``); the tree of top-route-6
     - -235.7 (clk)
     - -175,232 (every group, with the flow mode's scan enable)
     - -50.9
     - 
     - not run
     - 124341 (53%)
   * - top-groute-15
     - top
     - global route and electrical repair of top-cts-15; timing read in the functional mode (``runs/top-place-11.rst``); the input of top-route-6
     - -504.5 (every group, global route parasitics)
     - -637,805
     - -243.2
     - 0 after 11 passes
     - not run
     - 124528 (53%)
   * - top-route-6
     - top
     - detailed routing of top-groute-15 at 14 threads, stopped with a kill signal after two passes for the session's end (``runs/top-route-6.rst``)
     - not measured
     - 
     - 
     - 0 (top-groute-15)
     - 38,058 after the first pass, 7,396 after the second; no database
     - 
   * - top-route-7
     - top
     - detailed routing of top-groute-15 at 14 threads, four passes, fill; timing on the stage's own extraction in the flow's mode (``runs/top-route-7.rst``)
     - -455.7 (scan enable into ``u_ahb``, a path both sign-off modes hold constant)
     - -546,468
     - -159.3
     - 0 (top-groute-15)
     - 299 after four passes
     - 124528 (53%)
   * - top-signoff-1
     - top
     - ``signoff run`` in full on the layout of top-route-7 (``runs/top-signoff-1.rst``)
     - -433.4 (functional mode, SS)
     - -494,600
     - -159.3 (FF)
     - 
     - 278 router markers, 59 shorts; 37 DRC markers on 495 of 2,472 windows
     - 
   * - top-eco-1
     - top
     - repair on the extraction of top-route-7, stopped during hold repair (``runs/top-eco-1.rst``)
     - -287.8 after setup repair (functional mode)
     - 
     - -160.6 after 11,852 buffers
     - 
     - not routed
     - 
   * - top-eco-2
     - top
     - clock balance (393 pads) and repair on the extraction of top-route-7, stopped in the incremental global route (``runs/top-eco-2.rst``)
     - -215.0 after setup repair (functional mode)
     - -58,942 (endpoints, in the repair's own count)
     - -175.0 after 11,918 buffers (cap)
     - 
     - not routed
     - 
   * - top-eco-3
     - top
     - scan port buffers alone on the extraction of top-route-7; the detailed route worked over the whole layout and stopped on DRT-1231 at a pin of an untouched net (``runs/top-eco-3.rst``)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - top-eco-4
     - top
     - clock balance, repair (hold cap 4%) and a new global route of every net on the extraction of top-route-7, stopped in the global route's 24th extra iteration (``runs/top-eco-4.rst``)
     - -215.0 after setup repair (functional mode)
     - -58,942 (endpoints, in the repair's own count)
     - -175.0 after 4,768 buffers (cap)
     - overflow left after 24 extra iterations
     - not routed
     - 
   * - top-eco-5
     - top
     - names only, the chain's ECO run on top-route-7, with the finish and views from it (``runs/top-eco-5.rst``)
     - -457.4 (flow mode, both corners)
     - -509,388
     - -232.6 (flow mode, both corners)
     - 
     - as top-route-7
     - 124,528
   * - top-signoff-2
     - top
     - ``signoff run`` in full on the layout of top-route-7 with the names of top-eco-5, ended by the kernel's out-of-memory kill in its routing check (``runs/top-signoff-2.rst``)
     - -451.8 (functional mode, SS)
     - -461,900
     - -163.2 (FF)
     - 
     - routing not judged; 31 LVS shorts; 37 DRC markers on 495 of 2,472 windows
     - 
   * - top-signoff-3
     - top
     - ``signoff run`` in full on the layout of top-route-7 with the names of top-eco-5, SIGNOFF FAIL on the record row alone (``runs/top-signoff-3.rst``)
     - -451.8 (functional mode, SS)
     - -461,900
     - -163.2 (FF)
     - 
     - 337 router markers, 69 shorts; 31 LVS shorts; 37 DRC markers on 495 of 2,472 windows
     - 13,454 (sign-off's cell area, macros and partitions aside)
   * - top-cts-16
     - top
     - trial tree on top-place-11 with BUFx4 pads spread along their nets, stopped after the balance overshot its target (``runs/top-cts-16.rst``)
     - not measured
     - 
     - 
     - 
     - not run
     - 
   * - top-cts-17
     - top
     - trial tree on top-place-11, the built tree firm and the clock repeaters spread, with the SDC of 5e3a18b (``runs/top-cts-16.rst``)
     - -210.5 (every group, flow mode)
     - -90,024
     - -57.2
     - 
     - not run
     - 124341 (53%)
   * - top-eco-6
     - top
     - three scan port buffers on top-route-7 with a retry on DRT-1231, stopped by DRT-1231 in the first pass (``runs/top-eco-6.rst``)
     - not measured
     - 
     - 
     - 
     - not routed
     - 
   * - top-synth-2
     - top
     - synthesis with the idle register
     - 
     - 
     - 
     - 
     - 
     - 77,944 cells
   * - top-place-13
     - top
     - detailed placement, SDC of 5e3a18b (``runs/top-route-8.rst``)
     - -107.7 (every group)
     - -34,064
     - -3.2
     - 
     - not run
     - 123165 (53%)
   * - top-cts-18
     - top
     - tree of top-cts-17 on top-place-13 (``runs/top-route-8.rst``)
     - -208.2 (every group, flow mode)
     - -65,035
     - -74.3
     - 
     - not run
     - 124399 (53%)
   * - top-groute-16
     - top
     - global route and electrical repair of top-cts-18 (``runs/top-route-8.rst``)
     - -602.3 (every group, global route parasitics)
     - -630,768
     - -289.8
     - 0 after 18 extra passes
     - not run
     - 124624 (53%)
   * - top-route-8
     - top
     - detailed routing of top-groute-16 at 14 threads, four passes, fill (``runs/top-route-8.rst``)
     - -683.1 (flow mode; the pad nets' parasitics misread before the names)
     - -860,626
     - -309.9
     - 0 (top-groute-16)
     - 392 after four passes
     - 124624 (53%)
   * - top-eco-7
     - top
     - names only on top-route-8, with the finish and views from it (``runs/top-route-8.rst``)
     - -573.1 (flow mode, both corners)
     - -816,058
     - -292.2 (flow mode, both corners)
     - 
     - as top-route-8
     - 124624 (53%)
   * - top-signoff-4
     - top
     - ``signoff run`` in full on the layout of top-route-8 with the names of top-eco-7, SIGNOFF FAIL on levels (the partition's report predates the idle register) with nine checks open (``runs/top-signoff-4.rst``)
     - -573.1 (functional mode, SS)
     - -813,600
     - -292.2 (FF)
     - 
     - 343 router markers, 96 shorts; 43 LVS shorts; 64 DRC markers on 495 of 2,472 windows
     - 13,550 (sign-off's cell area, macros and partitions aside)
   * - top-cts-19
     - top
     - trial: tree of top-cts-18 with the clock nets over 60 um repeated after the balance (``runs/top-cts-19.rst``)
     - -237.6 (every group, flow mode)
     - -86,170
     - -147.6
     - 
     - not run
     - 124531 (53%)
   * - top-cts-20
     - top
     - trial: the repeats ahead of the balance (``runs/top-cts-19.rst``)
     - -231.0 (every group, flow mode)
     - -73,399
     - -110.8
     - 
     - not run
     - 124425 (53%)
   * - top-groute-17
     - top
     - trial: the global-route stage of 2ebb840 on top-cts-18, stopped by EST-0104 after one round of balance (``runs/top-cts-19.rst``)
     - -646.2 (global route parasitics, before the balance)
     - 
     - -229.0 (before the balance)
     - 0 after 21 extra passes
     - not run
     - 
   * - top-groute-18
     - top
     - trial: the global-route stage of e914276 on top-cts-20, stopped in its first round of balance (``runs/top-cts-19.rst``)
     - -2,543.0 (global route parasitics)
     - 
     - -1,087.8
     - 0 after more than 36 extra passes
     - not run
     - 
   * - top-cts-21
     - top
     - the tree stage of 00cd44a on top-place-13, a database equal byte for byte to top-cts-18's (``runs/top-cts-19.rst``)
     - -208.2 (every group, flow mode)
     - -65,035
     - -74.3
     - 
     - not run
     - 124399 (53%)
   * - top-groute-19
     - top
     - global-route stage of e914276 on top-cts-21: two rounds of balance, then EST-0104 at the slew repair (``runs/top-groute-19.rst``)
     - -646.2 (global route parasitics, balanced)
     - 
     - -181.7 (balanced; -229.0 before)
     - 0 after 21 extra passes
     - not run
     - 
   * - top-synth-3
     - top
     - synthesis with the merge node restructure
     - 
     - 
     - 
     - 
     - 
     - 95,097 cells
   * - top-place-14
     - top
     - detailed placement of top-synth-3 (``runs/top-groute-19.rst``)
     - -117.3 (every group)
     - -18,500
     - +0.8
     - 
     - not run
     - 124862 (53%)
   * - top-cts-22
     - top
     - tree stage of 00cd44a on top-place-14 (``runs/top-groute-19.rst``)
     - -208.1 (every group, flow mode)
     - -128,312
     - -112.0
     - 
     - not run
     - 126144 (53%)
   * - top-groute-21
     - top
     - global-route stage of 1f8919b on top-cts-21, stopped in the legaliser's wider search after the slew repair (``runs/top-groute-19.rst``)
     - -646.2 (global route parasitics, balanced)
     - 
     - -181.7 (balanced)
     - 0 after 21 extra passes
     - not run
     - 
   * - top-groute-20
     - top
     - global-route stage of 1f8919b on top-cts-22, two rounds of balance, slew repair, then setup repair still under way when this row was written (``runs/top-groute-19.rst``)
     - -232.0 (functional mode, global route parasitics, part way through the setup repair; -424.2 after the slew repair)
     - -163,176
     - -143.8 (balanced, before the hold repair)
     - 0 after 12 extra passes
     - not run
     - 
   * - top-groute-22
     - top
     - global-route stage of b1cc122 with the setup repair bounded at 400 iterations, on top-cts-22 at 8 threads; stopped on DPL-0033 (910 pad buffers held FIRM before legalisation) after an hour of hold repair (``runs/top-groute-22.rst``)
     - -232.0 (functional mode, global route parasitics, after the setup repair)
     - -158,761
     - -115.3 (after 1,050 hold repair iterations; -143.8 before)
     - 0 after 12 extra passes
     - not run
     - 
   * - top-groute-23
     - top
     - global-route stage of 0e6716e on top-cts-22 at 8 threads, pads legalised before the tree is held; still in its setup repair when this row was written; hold read from its saved database after the slew repair (``runs/top-groute-23.rst``)
     - -265.0 (functional mode, global route parasitics, part way through the setup repair; -349.9 after the balance)
     - 
     - -123.6 (after the slew repair, fresh global route, 4,972 endpoints; -108.7 after the balance)
     - 0
     - not run
     - 
   * - top-cts-23
     - top
     - tree stage with the clock gates hung on the register tree, on the placement of the M8 chain (reads as top-place-14), 8 threads (``runs/top-cts-23.rst``)
     - -214.1 (every group, flow mode)
     - -100,945
     - -51.6 (2,662 hold buffers, stopped at the 2% limit)
     - 
     - not run
     - 126234 (53%)
   * - top-cts-24
     - top
     - tree stage of top-cts-23 with the SRAMs on the register tree, 6 threads (``runs/top-cts-23.rst``)
     - -201.7 (every group, flow mode)
     - -88,146
     - -40.5 (2,661 hold buffers, stopped at the 2% limit)
     - 
     - not run
     - 126225 (53%)
   * - top-groute-24
     - top
     - global-route stage of 809326d on top-cts-24, 8 threads; stopped in the slew repair's own legalisation (DPL-0036) (``runs/top-groute-24.rst``)
     - -406.0 (global route parasitics, flow mode, after the second balance round)
     - 
     - -177.2 (fast corner, after the second balance round; TNS -115.7 ns)
     - 
     - not run
     - 
   * - top-groute-25
     - top
     - global-route stage of 7ea3f60 on top-cts-23, 8 threads, two balance rounds, slew repair, setup repair bounded at 200 iterations (``runs/top-groute-25.rst``)
     - -245.0 (functional mode, global route parasitics)
     - -122,992
     - -94.7 (before the hold stage; TNS -63.1 ns)
     - 0 after 11 extra passes
     - not run
     - 126579 (53%)
   * - top-hold-1
     - top
     - hold stage of ae6c2d5 on top-groute-25, 8 threads, one batch of 15,818 buffers; its new global route still running when this row was written (``runs/top-hold-1.rst``)
     - -275.9 (flow mode, before the batch)
     - 
     - -119.6 before the batch (TNS -97.3 ns)
     - 
     - not run
     - 
   * - top-hold-2
     - top
     - hold stage of branch commit c24aff1 (no batch, new global route only) on top-groute-25, 4 threads (``runs/top-hold-1.rst``)
     - -304.9 (functional mode, fresh global route)
     - -131,990
     - -119.6 (TNS -95.2 ns)
     - 0 after 11 extra passes
     - not run
     - 126579 (53%)
   * - top-route-9
     - top
     - detailed route of top-hold-2 (branch nohold-route, no hold batch), 14 threads, seven passes (``runs/top-hold-1.rst``)
     - -273.6 (flow mode, extracted)
     - -166,376
     - -183.4 (TNS -289.8 ns)
     - 
     - 11 router violations after seven passes
     - 126579 (53%)
   * - top-cts-25
     - top
     - tree stage of bba247b: SRAM clock buffers beside their pins, scan chains 8 and 9 stitched again by clock group, on the placement of the M8 chain, 8 threads (``runs/top-cts-25.rst``)
     - -202.7 (every group, flow mode)
     - -86,065
     - -44.4 (stopped at the 2% hold buffer limit; TNS -1.2 ns)
     - 
     - not run
     - 126239 (53%)
   * - top-groute-26
     - top
     - global-route stage of bba247b on top-cts-25, 8 threads, two balance rounds, slew repair, setup repair bounded at 200 iterations (``runs/top-groute-26.rst``)
     - -360.1 (functional mode, global route parasitics)
     - -332,391
     - -152.9 (before the hold stage; TNS -32.1 ns)
     - 0 after 12 extra passes
     - not run
     - 126678 (53%)
   * - top-hold-3
     - top
     - hold stage of 4e11f42 on top-groute-26, 8 threads, one batch of 4,154 delay cells on 3,163 pins (``runs/top-hold-3.rst``)
     - -338.1 (functional mode, global route parasitics)
     - -314,397
     - -128.0 (TNS -21.4 ns)
     - 0 after 11 extra passes
     - not run
     - 126990 (54%)
   * - top-eco-8
     - top
     - ECO stage with the names alone on top-route-9, then finish and GDS (branch nohold-route, commit c24aff1), 8 threads (``runs/top-signoff-5.rst``)
     - -256.4 (finish stage, extracted, flow mode)
     - -133,720
     - -119.8 (TNS -66.1 ns)
     - 
     - 11 router violations
     - 126579 (53%)
   * - top-signoff-5
     - top
     - full sign-off run on top-route-9 with the names of top-eco-8, 6 cores, 2 h 48 min; SIGNOFF FAIL (``runs/top-signoff-5.rst``)
     - -256.4 (SS, functional mode)
     - -141,000
     - -119.8 (FF; 4,793 endpoints, -65.1 ns)
     - 
     - 11 router markers, 2 DRC markers, LVS clean
     - 15497 (top cells alone)
   * - tile-synth-7
     - tile
     - synthesis of the mended RTL (commit 04709d0)
     - 
     - 
     - 
     - 
     - 
     - 6476 (46,593 cells)
   * - tile-gpl-3
     - tile
     - global placement of tile-synth-7, 8 threads
     - +5.1
     - 0
     - 
     - 10.3
     - not run
     - 7220 (59%)
   * - tile-place-5
     - tile
     - detailed placement of tile-gpl-3
     - +9.6
     - 0
     - +6.7
     - 
     - not run
     - 7220 (59%)
   * - tile-cts-2
     - tile
     - tree stage before the restitch on tile-place-5, 3,893 hold buffers (``runs/tile-cts-3.rst``)
     - -100.6
     - -910
     - +17.0
     - 
     - not run
     - 7877 (65%)
   * - tile-route-2
     - tile
     - route stage on tile-cts-2, 10 threads, stopped in the first detailed pass (16,477 violations at 90%) since setup at the global route was -57.3 ps
     - -57.3 (global route parasitics)
     - -296
     - +19.3
     - 0
     - not finished
     - 7910 (65%)
   * - tile-cts-3
     - tile
     - tree stage of d4f7e0a on tile-place-5, scan chains stitched again by clock group, 1,032 hold buffers (``runs/tile-cts-3.rst``)
     - -3.9
     - -4
     - +19.7
     - 
     - not run
     - 7582 (62%)
   * - top-place-15
     - top
     - detailed placement of the mended RTL with the views of tile-cts-2's tree (``runs/top-cts-26.rst``)
     - -206.2 (every group)
     - -238,197
     - -5.5
     - 
     - not run
     - 127506 (53%)
   * - top-cts-26
     - top
     - trial: tree stage of d4f7e0a on top-place-15, 3 threads (``runs/top-cts-26.rst``)
     - -337.8 (every group, flow mode)
     - -411,087
     - -24.5 (2,656 hold buffers, stopped at the 2% limit)
     - 
     - not run
     - 128862 (53%)
   * - top-place-16
     - top
     - trial: global placement and placement of d254a37, the flush delay registers in the queue's fence, 3 threads; not adopted (``runs/top-cts-26.rst``)
     - -351.1 (every group)
     - -344,811
     - -0.7
     - 
     - not run
     - 127510 (53%)
   * - tile-route-3
     - tile
     - route stage on tile-cts-3, 10 threads, 2 h 56 min: global route and repair, detailed route clean after seven passes (``runs/tile-route-3.rst``)
     - -16.3 (extracted)
     - -38
     - +10.4
     - 0
     - 0
     - 7597 (62%)
   * - tile-eco-4
     - tile
     - first ECO round on tile-route-3 (the chain's stage at 12 threads), stopped by DRT-1231 in the second detailed pass (``runs/tile-route-3.rst``)
     - not measured
     - 
     - 
     - 
     - 651 after the first pass, no database
     - 
   * - tile-spread-2
     - tile
     - spread stage on tile-route-3 (route, spread, ECO order; routed by flow/common/eco_route.tcl), 10 threads, 05:50 to 08:36: 23 leaf buffers moved, 37 nets rerouted; attempt 1 stopped on DRT-1231 at u_cluster/g_slot[3].u_slot/slot_first_inverted[14]/SE in the second pass, attempt 2 with that cell's 5 nets dropped routed clean after four passes (1,031, 634, 623, 15, 0)
     - -18.0 (extracted)
     - -46
     - +10.4
     - 
     - 0
     - 
   * - tile-eco-5
     - tile
     - one repair round on tile-spread-2, 10 threads, 08:38 to 10:07: 20 cells resized (17 threshold swaps), 6 hold buffers, 97 nets rerouted, seeded with the spread's DRT-1231 cell; routed clean at the first attempt after four passes (942, 364, 353, 1, 0); finish, GDS, views (a session a corner) and picture followed; sign-off not run
     - -6.3 (extracted)
     - -17
     - +15.9
     - 
     - 0
     - 7598 (62%)
   * - top-place-17
     - top
     - trial: floorplan to placement on tile-route-3's views (written a corner a session, outside the tile's views folder), 4 threads
     - -193.0 (every group, ideal clocks)
     - -230,533
     - -4.0
     - 
     - not run
     - 
   * - top-cts-27
     - top
     - trial: tree stage on top-place-17, 4 threads
     - -258.4 (every group, flow mode)
     - -228,307
     - -44.0 (2,662 hold buffers, stopped at the 2% limit, RSZ-0060)
     - 
     - not run
     - 128900 (53%)
   * - tile-cts-4
     - tile
     - synthesis to the tree of commit b843175 on a new machine, 8 threads; the same figures as tile-cts-3
     - -3.9
     - -4
     - +19.7
     - 
     - not run
     - 
   * - tile-spread-3
     - tile
     - spread of the clock leaf buffers on tile-cts-4's placed tree (``runs/tile-route-4.rst``): 21 of 231 cells of 5 uW or more moved, none over budget
     - -10.1 (placement parasitics, no clock wire setting)
     - -34
     - +2.1
     - 
     - not run
     - 
   * - tile-route-4
     - tile
     - route stage of b843175 on tile-spread-3, 12 threads, 2 h 37 min: repair to a 20 ps setup margin at the global route, detailed route clean after seven passes; no repair round (``runs/tile-route-4.rst``)
     - +3.1 (extracted)
     - 0
     - +12.8
     - 0
     - 0
     - 7598 (62%)
   * - top-crossings-1
     - top
     - sign-off crossings check alone on the mended top's scan-stitched netlist (commit d5e8cc8 with 5656ef5's entry): 9 of 9 items pass (``runs/top-crossings-1.txt``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-1
     - tile
     - full sign-off run with --record on tile-route-4's layout, finished from the route, 11 cores, 31 min; SIGNOFF PASS (``runs/manor_tile_signoff.txt``)
     - +3.07 (SS)
     - 0
     - +12.81 (FF)
     - 
     - 0 (36 of 135 windows), LVS clean
     - 7545 (cells, sign-off's figure)
   * - top-place-18
     - top
     - floorplan to detailed placement of the mended RTL (commit d5e8cc8's netlist) on tile-route-4's signed-off views, 4 threads, 20:10 to 21:24
     - -206.6 (every group, ideal clocks; mx_hit[6] into column 0's trim SRAM, cfg_flush into the queue SRAM -111.9)
     - -71,118
     - -2.2
     - 
     - not run
     - 127489 (53%)
   * - top-cts-28
     - top
     - trial: tree stage on top-place-18, 12 threads, 21:24 to 22:01; worst path mx_hit[6] into column 0's trim SRAM
     - -321.6 (every group, flow mode)
     - -253,195
     - -30.2 (2,649 hold buffers, stopped at the 2% limit, RSZ-0060)
     - 
     - not run
     - 128839 (53%)
   * - top-synth-4
     - top
     - synthesis of commit f3dc055 (the slave's synchroniser as the wrapper instance u_core_state_sync), 4 threads
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-rtl-1
     - top
     - sign-off lock, design, bench, coverage and mutants alone on commit f3dc055's RTL: bench 16 of 16, coverage 99.4% lines and 98.3% branches, mutants 96.7% and 95% (the two survivors of Verification, section Not checked)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-rtl-2
     - top
     - sign-off lock, design, bench, coverage and mutants alone on commit a4afaee (bench with lone_flush, RTL as f3dc055), 8 jobs, 14 min: bench 16 of 16, the twelve runs 37.1 s in all, lone_flush's cluster out 702 cycles after its hit with 19 of 19 STATUS reads not idle; coverage 99.4% lines and 98.3% branches; mutants 96.7% and 95%, the same two survivors as top-rtl-1
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-faults-1
     - top
     - make check-bench-faults on commit a4afaee: the run aging,queue_wait,reorder_room,lone_flush fails on the queue's empty register with || for && (STATUS idle 144 cycles after the hit, the FLUSH write taken, the cluster out 327 cycles after its hit); PASS, 1 of 1 (``runs/top-faults-1.txt``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-crossings-2
     - top
     - sign-off crossings check alone on top-synth-4's scan-stitched netlist: 9 of 9 items pass, the slave's synchroniser found as u_ahb.u_core_state_sync (``runs/top-crossings-2.txt``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-place-19
     - top
     - trial: floorplan to detailed placement on the views of the placed partition, matrix port paths and the tile's input cone in one channel fence, 4 threads (``runs/top-place-19.rst``)
     - -126.8 (core reset through the unbuffered test_mode net; mx_hit[43] into column 1's trim SRAM -97.9)
     - -116,471
     - -4.2
     - 
     - not run
     - 127381 (53%)
   * - top-place-20
     - top
     - trial: as top-place-19 with the matrix port paths in a fence of their own at the north end of each channel; stopped after global placement when the routed partition's views were written (``runs/top-place-19.rst``)
     - -327.6 at global placement (core reset through test_mode; matrix inputs +140.0, SRAM address +111.9, mx_ack -79.9)
     - -289,355
     - not run
     - 
     - not run
     - 127416 (53%)
   * - tile-cts-5
     - tile
     - tree stage of the partition rebuilt from synthesis on a new machine (stages of b843175, 8 threads): the figures of tile-cts-3 and tile-cts-4
     - -3.93
     - -3.95
     - +19.71
     - 
     - not run
     - 
   * - tile-route-5
     - tile
     - route stage on tile-spread-4 (the spread of tile-cts-5), 12 threads, 07:06 to 09:30: the figures of tile-route-4
     - +3.07 (SS, extracted)
     - 0
     - +12.81 (FF)
     - 0
     - 0
     - 
   * - tile-signoff-2
     - tile
     - full sign-off run without --record on tile-route-5's layout, finished from the route, 5 jobs, 47 min; SIGNOFF PASS, record check equal to tile-signoff-1 (``runs/tile-signoff-2.txt``)
     - +3.07 (SS)
     - 0
     - +12.81 (FF)
     - 
     - 0
     - 7545 (cells, sign-off's figure)
   * - top-place-21
     - top
     - floorplan to detailed placement of top-synth-4's netlist on tile-route-5's views, matrix port paths in their own fence (commit 1bf0d75), 8 threads, global placement 09:51 to 10:35, placement to 10:53
     - -77.8 (core reset through the unbuffered test_mode net; cfg_flush into the queue SRAM -77.2, hit[1] into tile 3 -74.8, mx_ack[5] -45.0, matrix inputs +152.8)
     - -33,509
     - -18.8
     - 
     - not run
     - 127439 (53%)
   * - top-cts-29
     - top
     - tree stage on top-place-21 with a moved clock gate joining the fence it stands in, 12 threads, 11:00 to 11:44; hold repair stopped at the 2% limit (2,645 buffers, RSZ-0060) (``runs/top-place-21.rst``)
     - -194.0 (every group, flow mode; u_queue/root_ready into a merge root entry's clock gate)
     - -68,741
     - -175.3 at SS (mx_hit into the hit registers, whose gated branch is 223 ps behind the mean arrival)
     - 
     - not run
     - 128815 (53%)
   * - top-groute-27
     - top
     - global-route stage on top-cts-29, 12 threads, from 11:46; stopped at 12:20 during the stage's repairs, no database written (``runs/top-place-21.rst``)
     - -331.8 (on the global route's parasitics, before the stage's balance and repairs)
     - 
     - -256.9
     - 0 after 12 extra passes (13 min 50 s)
     - not run
     - 
   * - tile-route-6
     - tile
     - the partition rebuilt from synthesis on a new machine (stages of b843175, 8 threads, route at 12, 07:10 to about 09:35), with its early views from the spread stage: the figures of tile-route-5 (``runs/top-place-22.rst``)
     - +3.07 (SS, extracted)
     - 0
     - +12.81 (FF)
     - 
     - 
     - 
   * - top-place-22
     - top
     - floorplan to detailed placement of top-synth-5 (f3dc055's RTL) on the partition's early views (commit edeacf9), 6 threads, global placement 07:20 to 08:03, placement to 08:20 (``runs/top-place-22.rst``)
     - -129.4
     - -67,407
     - -19.8
     - 
     - not run
     - 127420 (53%)
   * - top-cts-30
     - top
     - tree stage on top-place-22, 6 threads, 08:20 to 09:11: 4,127 tree cells held by layout name, five late gates moved to earlier taps, registers balanced to 1,052 to 1,193 ps; hold repair stopped at the 2% limit (2,640 buffers, RSZ-0060) (``runs/top-place-22.rst``)
     - -195.0 (flow mode)
     - -56,663
     - -177.0 at SS (mx_hit into column 0's hit registers, whose gate found no earlier tap)
     - 
     - not run
     - 128802 (53%)
   * - top-groute-28
     - top
     - global-route stage of edeacf9 on top-cts-30, 6 threads, from 09:54; no overflow; its slew repair stopped at once (RSZ-3006: a held clock gate's enable pin, 116,241 nets left), stopped by hand at 10:22 (``runs/top-place-22.rst``)
     - -369.8 (after the two balance rounds)
     - 
     - -240.5 (FF)
     - 0 after 11 extra passes
     - not run
     - 
   * - top-groute-29
     - top
     - global-route stage of 2ad31da on top-cts-30 (gates freed for the repairs), 6 threads, 10:22 to 11:37; slew repair of 634 violations (1,069 buffers), setup repair bounded at 200 iterations (``runs/top-place-22.rst``)
     - -230.9 (flow mode, global route parasitics; merge entry gate enables)
     - -97,212
     - -229.6 (FF; mx_hit into column 6's trim SRAM address)
     - 0 after 11 extra passes (2,124,984 um)
     - not run
     - 129135 (53%)
   * - tile-signoff-3
     - tile
     - full sign-off run on tile-route-6, 8 cores, 11:12 to 11:38; SIGNOFF PASS (``runs/tile-signoff-3.txt``)
     - +3.07
     - 0
     - +12.81
     - 
     - clean
     - 7545.2
   * - top-hold-4
     - top
     - hold stage of 2ad31da on top-groute-29, 6 threads, 11:38 to 12:06: one batch of 7,470 delay cells in 5,835 chains for 6,494 endpoints, new global route (``runs/top-place-22.rst``)
     - -325.3 (functional mode, global route parasitics; column 3's MBIST busy into its trim SRAM)
     - -148,210
     - -252.8 (FF; mx_hit into column 6's trim SRAM address, its clock 234 ps after the ports' reference register)
     - 0
     - not run
     - 129719 (54%)
   * - top-route-10
     - top
     - detailed route of top-hold-4, 14 threads, from 12:06; stopped by hand at 12:31, halfway through its first pass (19,805 violations so far), so that the session could end between runs, no database written (``runs/top-place-22.rst``)
     - 
     - 
     - 
     - 
     - not run
     - 
