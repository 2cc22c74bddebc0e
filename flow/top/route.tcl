source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/supplies.tcl
read_db build/manor_tp/hold.odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
file mkdir build/manor_tp/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route from the global route's guides in the database
set_thread_count $::env(ROUTE_THREADS)
# the passes are bounded: in top-route-4 and top-route-5 (on the placement of top-place-9) the
# router went from 42,374 violations after the first pass to 1,077 after the fifth,
# and its later passes worked one crowded spot at the queue srams, mostly on one thread. The count
# runs from 0, so -droute_end_iter 3 stopped after the fourth pass. In top-route-8 those four passes took
# 22, 24, 12 and 6 minutes and left 40,121, 7,692, 6,021 and 392 violations, which the sign-off then
# counted as router markers, shorts and DRC markers at the trim SRAM pins; three more passes on the
# few hundred left are run now (-droute_end_iter 6)
detailed_route -output_drc build/manor_tp/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 6 \
  -verbose 1
# the routed database is saved before fill and extraction, so that a fault there does not lose the
# route (top-route-5 lost 3 h 48 min of detailed routing to a fill error)
write_db build/manor_tp/route_unfilled.odb
check_antennas

# fill
# plain fillers only, since decaps added after routing can come too close to the wires, in both
# flavours, since the LVT rows need their own (DPL-0050 in top-route-5)
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement
global_connect
puts "route: [connect_supplies] supply pins connected that global_connect had left open"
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
