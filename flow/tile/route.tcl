source flow/common/setup.tcl
read_db build/manor_tile/spread.odb
set ::clock_tree_built 1
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
file mkdir build/manor_tile/reports

# global route
# the tile may use M1 to M6 and leaves M1 to the cells' pins and rails
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/manor_tile/reports/congestion.rpt -verbose

# repair with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# the setup margin covers the step from global route parasitics to extraction, which took the
# worst path from +0.3 ps to -16.3 ps on tile-route-3
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 20 -verbose
set_placement_padding -instances [get_cells -hierarchical u_cluster/*] -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/manor_tile/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# antennas
# the kit states no antenna rules, so this finds nothing until it does
repair_antennas
check_antennas

# fill
# fill goes in before detailed routing so that the router sees the decaps' M1
set fillers {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# detailed route
detailed_route -output_drc build/manor_tile/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
write_db build/manor_tile/route.odb

# timing on extracted parasitics
# the kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/manor_tile/route.spef
foreach corner $corners {
  read_spef -corner $corner build/manor_tile/route.spef
}
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tile/reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tile/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/manor_tile/reports/route_electrical.txt
