source flow/common/setup.tcl
source flow/top/macros.tcl
read_db build/manor_tp/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
file mkdir build/manor_tp/reports build/manor_tp/views

# layout and netlist
# the database and the def are written before extraction, which drops the router's patches
write_db build/manor_tp/final.odb
write_def build/manor_tp/final.def
write_verilog build/manor_tp/views/manor_tp.v
write_abstract_lef -bloat_occupied_layers build/manor_tp/views/manor_tp.lef

# parasitics
# the kit has one set of extraction rules, so both corners read the same spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/manor_tp/views/manor_tp.spef
foreach corner $corners {
  read_spef -corner $corner build/manor_tp/views/manor_tp.spef
}

# timing on extracted parasitics
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/manor_tp/reports/final_electrical.txt

# picture of the routed top without the supply straps
save_image -resolution 1.0 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  build/manor_tp/reports/manor_tp.png
