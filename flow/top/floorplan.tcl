source flow/common/setup.tcl
source flow/top/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)
read_verilog build/manor_tp/synth.v
link_design manor_tp
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# macros by master, in region order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set tiles [instances_of manor_tile]
set trims [instances_of fakeram_256x128]
set queues [instances_of fakeregfile_128x64]
if {[llength $tiles] != 8 || [llength $trims] != 8 || [llength $queues] != 2} {
  error "expected 8 tiles, 8 trim srams and 2 queue srams, found [llength $tiles], [llength $trims], [llength $queues]"
}

set tile_width [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]
set trim_width [ord::dbu_to_microns [[[lindex $trims 0] getMaster] getWidth]]
set trim_height [ord::dbu_to_microns [[[lindex $trims 0] getMaster] getHeight]]
set queue_width [ord::dbu_to_microns [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[[lindex $queues 0] getMaster] getHeight]]

# placed area, tiles and srams included
# the scan step swaps every DFFHQN for the SDFH of the same drive, so its growth is counted here
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# columns
# tp_region sits in the channel between the trim sram and its tile; the channel east of each tile
# serves the tile's time base, configuration and counter pins
set site_width 0.054
set row_height 0.27
set channel 9.72
set gap 9.72
set west_end 21.6
set pitch [expr {$trim_width + $channel + $tile_width + $gap}]

# core from the target utilization, height rounded up to whole rows
set utilization 0.52
set core_width [expr {ceil(($west_end + 8 * $pitch) / $site_width) * $site_width}]
set core_height [expr {($macro_area + $cell_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set band_minimum [expr {$queue_height + 2 * $gap}]
if {$core_height < $tile_height + $band_minimum} {
  set core_height [expr {ceil(($tile_height + $band_minimum) / $row_height) * $row_height}]
}

set margin 2.7
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: core %.2f x %.2f um, column pitch %.3f um, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $core_width $core_height $pitch $macro_area $cell_area [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# trim srams against the north edge, mirrored so that their pins face the tile
# place_macro moves each macro onto its pin tracks, which can lift it by up to a track, so aim one track low
set core_top [expr {$margin + $core_height - 0.064}]
for {set r 0} {$r < 8} {incr r} {
  set column_x [expr {$margin + $west_end + $r * $pitch}]
  place_macro -macro_name [[lindex $trims $r] getName] \
    -location [list $column_x [expr {$core_top - $trim_height}]] -orientation MY
  place_macro -macro_name [[lindex $tiles $r] getName] \
    -location [list [expr {$column_x + $trim_width + $channel}] [expr {$core_top - $tile_height}]] -orientation R0
}

# queue srams against the south edge at the centre, pins facing tp_queue between them
set centre_x [expr {$margin + $west_end + 4 * $pitch - $gap / 2}]
set queue_gap $channel
place_macro -macro_name [[lindex $queues 0] getName] \
  -location [list [expr {$centre_x - $queue_gap / 2 - $queue_width}] $margin] -orientation MY
place_macro -macro_name [[lindex $queues 1] getName] \
  -location [list [expr {$centre_x + $queue_gap / 2}] $margin] -orientation R0

set core_box [$block getCoreArea]
foreach inst [concat $tiles $trims $queues] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box yMax] > [$core_box yMax] || [$box yMin] < [$core_box yMin]} {
    error "[$inst getName] lies outside the core"
  }
}

# pins
# each region's matrix pins sit above its channel, so the path into the trim sram stays short
for {set r 0} {$r < 8} {incr r} {
  set trim_box [[lindex $trims $r] getBBox]
  set tile_box [[lindex $tiles $r] getBBox]
  set names [list "mx_valid\[$r\]" "mx_ack\[$r\]"]
  for {set bit [expr {40 * $r}]} {$bit < 40 * $r + 40} {incr bit} {
    lappend names "mx_hit\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "top:%.3f-%.3f" [expr {[ord::dbu_to_microns [$trim_box xMax]] + 0.5}] [expr {[ord::dbu_to_microns [$tile_box xMin]] - 0.5}]]
}

# the core clock and reset enter at the centre of the south edge, with the cluster output around them
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "bottom:%.3f-%.3f" [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]]
set south_names [list cl_valid cl_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south_names "cl_data\[$bit\]"
}
set cluster_span [expr {$queue_gap / 2 + $queue_width + $gap}]
set_io_pin_constraint -pin_names $south_names \
  -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $cluster_span}] [expr {$centre_x + $cluster_span}]]

# each tile's chain leaves on the south edge under the tile's east end, where its scan pins are, so
# that the wire from tile 7 does not run the length of the strip to the west edge
for {set c 0} {$c < 8} {incr c} {
  set tile_x2 [ord::dbu_to_microns [[[lindex $tiles $c] getBBox] xMax]]
  set_io_pin_constraint -pin_names [list "scan_in\[$c\]" "scan_out\[$c\]"] \
    -region [format "bottom:%.3f-%.3f" [expr {$tile_x2 - 40.0}] [expr {$tile_x2 - 25.0}]]
}

set west_names {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^scan_(in|out)\[([0-7])\]$} $name]} {
    continue
  }
  if {[regexp {^(h|scan_|test_mode)} $name]} {
    lappend west_names $name
  }
}
# at the band's height, since the north of the west end holds no cells
set_io_pin_constraint -pin_names $west_names \
  -region [format "left:%.3f-%.3f" [expr {$margin + 1.0}] [expr {$core_top - $tile_height - 1.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 \
  -halo_width_y 1

write_db build/manor_tp/floorplan.odb
