# signoff names the mode; the flow and the timing views read this file with scan_en and test_mode free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::timing_view]} {
  set mode view
}

# clk
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds test mode low
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # the scan enable switches only in shift mode, so the flow gives it the ten cycles of the shift period
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # hold stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift mode holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # shift mode holds test mode high
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# the timing views leave the driver out, because write_timing_model would add its delay to every arc
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# region: trim sram clock to output, lane mux and a short wire
set hit_inputs [get_ports {in_valid in_hit[*]}]
set_input_delay {*}$outside -max 450 $hit_inputs
set_input_delay {*}$outside -min 0 $hit_inputs

set region_outputs [get_ports {in_ready in_stall}]
set_output_delay {*}$outside -max 350 $region_outputs
set_output_delay {*}$outside -min 0 $region_outputs

# merge band
set_input_delay {*}$outside -max 300 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

set merge_outputs [get_ports {out_valid[*] out_cluster[*] out_time[*] out_mark[*]}]
set_output_delay {*}$outside -max 400 $merge_outputs
set_output_delay {*}$outside -min 0 $merge_outputs

# time base, configuration, reset and counters along the strip
set strip_inputs [get_ports {rst_n time_now[*] cfg_*}]
set_input_delay {*}$outside -max 300 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

set_output_delay {*}$outside -max 350 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
