source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/fences.tcl
source flow/top/join.tcl
read_db build/manor_tp/cts.odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
file mkdir build/manor_tp/reports

# global route
# signals stay on M2 to M7 and leave M8 and M9 to the supply straps; a run that cannot clear
# its overflow stops here, before detailed routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# clock nets at the default width and spacing
# with overflow left after its passes, the global router takes the tree's spacing rule off two or
# three nets at a time and starts its passes again (GRT-0273), which ran for hours on 337 nets
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/manor_tp/reports/congestion.rpt -verbose

# electrical repair with global route parasitics
# setup and hold are left to the repair on extracted parasitics: after the tree 8,816 endpoints
# missed setup and 8,189 hold, most of them by the tree's imbalance, and neither repair had got
# far in 6 minutes (top-route-3)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
join_fences
clear_fences
legalize {60 100}
global_route -end_incremental -congestion_report_file build/manor_tp/reports/congestion_repair.rpt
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

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc build/manor_tp/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas

# fill
# plain fillers only, since decaps added after routing can come too close to the wires
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement
global_connect
write_db build/manor_tp/route.odb

# timing on extracted parasitics
# the kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/manor_tp/route.spef
foreach corner $corners {
  read_spef -corner $corner build/manor_tp/route.spef
}
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/manor_tp/reports/route_electrical.txt
