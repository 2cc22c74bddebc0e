tile-place-1: first placed partition
====================================

The revised RTL (tile-synth-3: 46,403 placed cells before repair, 7,737 scan
flops, four chains of 1,932 to 1,935 flops) was placed on a core of 86.4 x
138.2 um (die 88.6 x 140.4 um). Global placement ended at -92 ps and
-131 ns of TNS; ``repair_timing`` then met setup at SS with 73 resized cells,
65 of them moved to LVT:

.. code-block:: text

      0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -100.807 | -512.5 | -155170.7 | 2697 | u_reorder/g_entry\[22\].word_q\[6\]$_SDFF_PN0_/D
   final |  0 | 73 | 0 | 0 | 0 | +0.0% |    0.201 | -300.0 |       0.0 |    0 | u_cluster/claim_merge_adjacent$_DFF_P_/D
   Design area 7141 um^2 60% utilization.
   worst slack max 0.20
   worst slack min 7.63

The clocks are ideal, so these figures leave out the tree, and the next
stages will need margin that the placed netlist does not have. Two kinds of
path set the slack:

* The claim of the slot array, 17 gates and 3 buffers from
  ``u_cluster/match_column[2]`` through ``g_slot[0].u_slot`` to
  ``u_cluster/claim_merge_adjacent`` (937 ps of 937). It needs a pipeline
  cut or a flatter reduction of the per-slot results in the RTL.
* 16 of the 20 worst paths start at ``rst_n``, which fans out to every
  synchronous reset of the reorder queue (300 ps outside, then five buffer
  levels to 7,700 reset gates). A reset register at the partition's input,
  copied per unit, would take the port out of these paths.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement and repair
   * - WNS at SS (ps)
     - -92
     - +0.2
   * - TNS at SS (ps)
     - -131,428
     - 0
   * - hold at FF, ideal clocks (ps)
     -
     - +7.6
   * - cell area (um2)
     - 7,141
     - 7,141
   * - utilization
     - 60%
     - 60%

The units' centres after global placement put the slot array in the west
half of the middle (26, 80 um), the close and divider east of it (57, 103
um), the reorder queue in the south (61, 39 um) and the status block by its
pins on the east edge, but the correction stages ended in the south-west
corner (8, 18 um) instead of beside the hit pins. Hold repair, the clock
tree and routing were not run.
