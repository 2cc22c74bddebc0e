source flow/common/setup.tcl
source flow/top/macros.tcl
read_db build/manor_tp/scan.odb
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]

# a fence holds the instances whose names match and the buffers of the ports that are named
proc fence {name boxes patterns {ports {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  set members [members_of $patterns]
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
        lappend members [$iterm getInst]
      }
    }
  }
  if {[llength $members] == 0} {
    error "fence $name matches no instance of $patterns"
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.0f um2 of cells in %s" $name [llength $members] [area_of $members] $boxes]
}

proc members_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# port buffers first, so that each region's fence can take its own
buffer_ports

set tiles [instances_of manor_tile]
set trims [instances_of fakeram_256x128]
set queues [instances_of fakeregfile_128x64]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# region logic in the channel between its trim sram and its tile, with its matrix port buffers
for {set r 0} {$r < 8} {incr r} {
  lassign [box_of [lindex $trims $r]] - - trim_x2 -
  lassign [box_of [lindex $tiles $r]] tile_x1 tile_y1 - -
  set ports [list "mx_valid\[$r\]" "mx_ack\[$r\]"]
  for {set bit [expr {40 * $r}]} {$bit < 40 * $r + 40} {incr bit} {
    lappend ports "mx_hit\[$bit\]"
  }
  fence region_$r [list [list $trim_x2 $tile_y1 $tile_x1 $core_y2]] [list "g_column?$r?.u_region/*"] $ports
}

# each column's time base, reset and stall guard registers in the channel east of its tile, where
# the tile takes them
for {set r 0} {$r < 8} {incr r} {
  lassign [box_of [lindex $tiles $r]] - tile_y1 tile_x2 -
  set east_x2 [expr {$r < 7 ? [lindex [box_of [lindex $trims [expr {$r + 1}]]] 0] : [ord::dbu_to_microns [$core xMax]]}]
  set patterns [list "u_time/column_rst_n\\\[$r\\\]*" "u_time/column_block\\\[$r\\\]*"]
  for {set bit [expr {24 * $r}]} {$bit < 24 * $r + 24} {incr bit} {
    lappend patterns "u_time/column_time\\\[$bit\\\]*"
  }
  # synthesis merges the column registers that carry equal values, so some columns keep none
  if {[llength [members_of $patterns]] == 0} {
    puts "fence time_$r: no column register left after synthesis merged equal registers"
    continue
  }
  fence time_$r [list [list $tile_x2 $tile_y1 $east_x2 $core_y2]] $patterns
}

# output queue between the queue srams and over them
lassign [box_of [lindex $queues 0]] queue_x1 queue_y1 channel_x1 queue_y2
lassign [box_of [lindex $queues 1]] channel_x2 - queue_x2 -
set queue_top [expr {$queue_y2 + 12.0}]
fence queue [list [list $channel_x1 $queue_y1 $channel_x2 $queue_y2] [list $queue_x1 $queue_y2 $queue_x2 $queue_top]] \
  [list "u_queue/*"]

# merge nodes at the centroids of their inputs, each as wide as its cells need at half density;
# the root stands above the output queue
set band_top [expr {[lindex [box_of [lindex $tiles 0]] 1] - 1.0}]
set density 0.5
set inputs {}
foreach tile $tiles {
  lassign [box_of $tile] x1 - x2 -
  lappend inputs [expr {($x1 + $x2) / 2}]
}
foreach level {pair half root} {
  set centres {}
  foreach {west east} $inputs {
    lappend centres [expr {($west + $east) / 2}]
  }
  set node 0
  foreach centre $centres {
    set pattern "u_merge/g_$level?$node?.u_node/*"
    set bottom $core_y1
    if {$level eq "root"} {
      set pattern "u_merge/u_root/*"
      set bottom [expr {$queue_top + 1.0}]
    }
    set half_width [expr {[area_of [members_of [list $pattern]]] / $density / ($band_top - $bottom) / 2}]
    fence merge_${level}_$node [list [list [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $band_top]] \
      [list $pattern]
    incr node
  }
  set inputs $centres
}

# fabric side, configuration and the mbist controller at the west end, with the west port buffers
lassign [box_of [lindex $trims 0]] west_x2 - - -
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(h|scan_|test_mode)} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
fence west [list [list $core_x1 $core_y1 $west_x2 $core_y2]] [list "u_ahb/*" "u_config/*" "u_mbist/*"] $ports

# timing-driven global placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains by location
# chains 0 to 7 run through the tiles as the RTL wires them; the top's own flops form chain 8 on clk
# and chain 9 on hclk, each running east from the west end along its lower half and back along its upper half
source flow/common/scan.tcl
foreach {clock index} {clk 8 hclk 9} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  set flops [lsort -command compare_y $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -increasing -command compare_x [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -decreasing -command compare_x [lrange $flops $half end]]
  connect_scan_chain [usable_chain_end [concat $lower $upper]] $index
  puts "scan: chain $index on $clock, [llength $flops] flops"
}

# ties and electrical repair
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
report_tns
write_db build/manor_tp/global_place.odb
