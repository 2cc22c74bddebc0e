# signoff names the mode; the flow reads this file with scan_en and test_mode free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set core_period 1000
set fabric_period 4000
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
}

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, so they get twice the margin at every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
if {$mode eq "func"} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds test mode low, so the reset synchronisers are in the path
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # the flow times the functional reset path, so test mode is held low as in func; with it free,
  # the raw reset would be timed through every synchroniser's bypass into the registers
  set_case_analysis 0 [get_ports test_mode]
  # the scan enable switches only in shift mode, so the flow gives it the ten cycles of the shift period
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # hold stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift mode holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # shift mode holds test mode high, so both resets bypass their synchronisers
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

set matrix_budget 650
set cluster_budget 450
set fabric_budget 2000
set test_budget 300
if {$mode eq "shift"} {
  set matrix_budget 3000
  set cluster_budget 3000
  set fabric_budget 3000
  set test_budget 3000
}

# matrix, north edge
set matrix_inputs [get_ports {mx_valid[*] mx_hit[*]}]
set matrix_outputs [get_ports {mx_ack[*]}]
set_input_delay {*}$core_outside -max $matrix_budget $matrix_inputs
set_input_delay {*}$core_outside -min 0 $matrix_inputs
set_output_delay {*}$core_outside -max $matrix_budget $matrix_outputs
set_output_delay {*}$core_outside -min 0 $matrix_outputs

# clusters, south edge
set cluster_inputs [get_ports cl_ready]
set cluster_outputs [get_ports {cl_valid cl_data[*]}]
set_input_delay {*}$core_outside -max $cluster_budget $cluster_inputs
set_input_delay {*}$core_outside -min 0 $cluster_inputs
set_output_delay {*}$core_outside -max $cluster_budget $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# ahb-lite, west edge
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan, west edge; the last chain holds the hclk registers
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$fabric_outside -max $test_budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_outside -max $test_budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[9]}]

# resets
if {$mode eq "shift"} {
  # with the synchronisers bypassed the tester drives both resets as ordinary inputs
  set_input_delay {*}$core_outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric_outside -max $test_budget [get_ports hresetn]
  set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
} else {
  # rst_n is asynchronous and only reaches the core reset synchroniser; the bound keeps its wire short
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  # the synchroniser absorbs the release, so there is no hold relation to the pin
  set_false_path -hold -from [get_ports rst_n]
  # hresetn is asynchronous and only reaches the fabric reset synchroniser
  set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
  # the synchroniser absorbs the release, so there is no hold relation to the pin
  set_false_path -hold -from [get_ports hresetn]
}

# clk and hclk crossing
# the request passes through u_config's sync_2ff (u_sync) and the acknowledge through u_ahb's sync_2ff_noreset
# (u_core_state_sync), and the data beside them is held until the acknowledge; the bound of
# one core period keeps the held data ahead of its request at the far side. The bound starts at the registers:
# in shift mode the tester drives rst_n to both clocks' registers through the bypasses, and a bound from the
# clock would also take that port's 3 ns tester budget into 1 ns, so the port keeps the shift period instead
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
# the crossing has no hold relation because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound for the way back from the fabric side
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
# no hold relation on the way back either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
