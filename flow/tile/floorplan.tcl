source flow/common/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog build/manor_tile/synth.v
link_design manor_tile
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl

# core size
# the scan step swaps every DFFHQN for the SDFH of the same drive, so its growth is counted here
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set utilization 0.58
set aspect 1.6
set core_area [expr {($cell_area + $scan_growth) / $utilization}]

# width on a 0.432 um grid (sites and M5 tracks), height in row pairs so both edges end on VSS
set core_width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
set core_height [expr {0.54 * ceil($core_area / $core_width / 0.54)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $scan_growth $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins
# the tile stands east of its region logic and north of the merge band; the time base, configuration
# and counter buses reach it through the channel on its east side. Hits enter high on the west
# edge so that the front and the correction sit at the north-west, the slot array below them in
# the middle, and the close and reorder logic towards the outputs in the south.
set_io_pin_constraint -region left:[expr {0.55 * $die_height}]-[expr {$die_height - 2}] \
  -pin_names {in_valid in_hit[*] in_ready in_stall}
set_io_pin_constraint -region bottom:2-[expr {$die_width - 2}] \
  -pin_names {out_valid[*] out_cluster[*] out_time[*] out_mark[*] out_ready}
set_io_pin_constraint -region right:2-[expr {0.6 * $die_height}] \
  -pin_names {time_now[*] cfg_* stat_* rst_n scan_en test_mode scan_in[*] scan_out[*]}
set_io_pin_constraint -region bottom:[expr {$die_width / 2 - 1}]-[expr {$die_width / 2 + 1}] -pin_names clk
foreach bus {in_hit out_cluster out_time out_mark time_now} {
  set bits {}
  foreach port [get_ports $bus\[*\]] {
    lappend bits [get_full_name $port]
  }
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

report_design_area
write_db build/manor_tile/floorplan.odb
