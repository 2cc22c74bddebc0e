source flow/common/setup.tcl
read_db build/manor_tile/place.odb
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# the platform's clock wire is 51 ohm/um; the tree is routed on M4 to M6, and M5 has 19
set_wire_rc -clock -layer M5

# clock tree
# the slot array holds half the sinks at the highest density of the tile; leaves of at most
# 16 sinks within 20 um put one buffer beside each small group instead of a cluster of large
# buffers over the array
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -repair_clock_nets
set_placement_padding -instances [get_cells -hierarchical u_cluster/*] -left 1 -right 1
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/tile/manor_tile.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

# the four scan chains stitched again in the order of the tree (see scan_order.tcl), before the
# repairs, so that the hold repair sees only the links between clock groups
source flow/common/scan.tcl
source flow/common/scan_order.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach index {0 1 2 3} {
  restitch_by_tree $index $band_middle
}
puts "cts: [remove_dangling_buffers] buffers left without loads removed"
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# setup, then hold at both corners
# hold keeps 20 ps because the top and flat timing read it 4 to 6 ps worse than the block alone.
# The scan paths run from flop to flop with no logic, so hold repair may use the HB delay cells
# that the platform's *xp* pattern bars.
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir build/manor_tile/reports
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tile/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tile/reports/cts_hold.txt
write_db build/manor_tile/cts.odb
