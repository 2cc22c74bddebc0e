source flow/common/setup.tcl
read_db build/manor_tile/scan.odb
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# front and correction at the north-west
# a fence beside the hit pins, sized for half density, keeps the input register and the correction
# stages together; the pins alone left the correction in the south-west corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set members {}
set member_area 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(front|correct)/} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set fence_width [expr {[$site getWidth] * int(0.3 * [$core dx] / [$site getWidth])}]
set fence_height [expr {[$site getHeight] * int(ceil($member_area / 0.5 / $fence_width / [$site getHeight]))}]
set front [odb::dbRegion_create $block front]
odb::dbBox_create $front [$core xMin] [expr {[$core yMax] - $fence_height}] [expr {[$core xMin] + $fence_width}] [$core yMax]
set front_group [odb::dbGroup_create $front front]
foreach inst $members {
  $front_group addInst $inst
}

# slot array
# its match and claim logic is the densest and hottest of the tile; one site of padding each side
# widens its cells by about 15%, which holds the array below the density of the rest
set_placement_padding -instances [get_cells -hierarchical u_cluster/*] -left 1 -right 1

# timing-driven global placement
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.72

# where the units landed
foreach unit {u_front u_correct u_cluster u_close u_reorder u_status} {
  set count 0
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  puts [format "unit %-10s %6d cells, centre at %.1f %.1f um" $unit $count \
    [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# scan chains by location
source flow/common/scan.tcl
stitch_scan_chains {{clk 4}}

# ports, ties and electrical repair
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
report_tns
write_db build/manor_tile/global_place.odb
