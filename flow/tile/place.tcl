source flow/common/setup.tcl
read_db build/manor_tile/global_place.odb
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

set_placement_padding -instances [get_cells -hierarchical u_cluster/*] -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner, then legalise again
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir build/manor_tile/reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tile/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/manor_tile/reports/place_electrical.txt
write_db build/manor_tile/place.odb
