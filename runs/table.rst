Runs
====

Setup slack is at SS with placement parasitics and ideal clocks, hold at FF.
Overflow is the router-congestion overflow of the last routability pass of
global placement. Area is standard-cell area including taps.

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
