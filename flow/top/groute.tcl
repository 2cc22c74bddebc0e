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

# global route and electrical repair, saved so that detailed routing can start again from here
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

write_db build/manor_tp/groute.odb
