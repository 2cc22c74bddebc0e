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

# cells next to a macro's pins or a port's buffer, found through the nets that join them; clock and
# supply nets and nets of more than 16 pins are left out, so that only the first cell of each path
# is taken
proc adjacent_cells {iterms} {
  set found [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach pin $pins {
      set inst [$pin getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

proc port_iterms {ports} {
  set block [ord::get_db_block]
  set iterms {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# the cells of the paths between a column's matrix ports, its sram and its tile, found from given pins
# through at most depth combinational cells; a register ends a path and joins the cone if registers
# is 1. Clock and supply nets, and nets of more than 16 pins, end a path too. Forward from output
# pins, backward from input pins.
proc cone {iterms direction depth registers} {
  set found [dict create]
  set frontier $iterms
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 16 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach pin $pins {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $found [$inst getName]]} {
          continue
        }
        if {$direction eq "forward" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} {
          continue
        }
        if {[$master isSequential]} {
          if {$registers} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        dict set found [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc macro_iterms {inst patterns} {
  set found {}
  foreach iterm [$inst getITerms] {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

set band_top [lindex [box_of [lindex $tiles 0]] 1]
set trim_bottom [lindex [box_of [lindex $trims 0]] 1]

# output queue over the queue srams, with the buffers of the cluster output and of the core reset,
# whose pins lie under the srams
# Both srams' pins (210 each, on M4 at 0.144 um) face the channel between them. With the queue, its
# two mbist engines and the pins' tie cells placed in that 9.8 um channel, detailed routing stalled
# there (top-route-4: 260 violations after 17 passes, all in the channel), so the channel holds no
# cell and is left to the pins' wires; the queue stands over the srams at 40% density.
lassign [box_of [lindex $queues 0]] queue_x1 queue_y1 channel_x1 queue_y2
lassign [box_of [lindex $queues 1]] channel_x2 - queue_x2 -
set queue_density 0.4
set queue_bottom [expr {$queue_y2 + 1.0}]
set queue_top [expr {$queue_bottom + [area_of [members_of [list "u_queue/*"]]] / $queue_density / ($queue_x2 - $queue_x1)}]
set cluster_ports [list cl_valid cl_ready rst_n]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend cluster_ports "cl_data\[$bit\]"
}
fence queue [list [list $queue_x1 $queue_bottom $queue_x2 $queue_top]] [list "u_queue/*"] $cluster_ports

# merge nodes beside the centroids of their inputs, each as wide as its cells need at half density.
# A centroid falls in the channel between two tiles, where every net of the column above comes down
# into the band, and a node there left the global route unconverged (top-route-2), so each node
# stands under the tile next to that channel, on the side of the node it feeds. The root stands
# west of the output queue.
set merge_top [expr {$band_top - 1.0}]
set density 0.5
set gaps {}
for {set t 0} {$t < 7} {incr t} {
  lappend gaps [list [lindex [box_of [lindex $tiles $t]] 2] [lindex [box_of [lindex $tiles [expr {$t + 1}]]] 0]]
}
set inputs {}
foreach tile $tiles {
  lassign [box_of $tile] x1 - x2 -
  lappend inputs [expr {($x1 + $x2) / 2}]
}
set levels {pair half root}
set centres_of [dict create]
foreach level $levels {
  set centres {}
  foreach {west east} $inputs {
    lappend centres [expr {($west + $east) / 2}]
  }
  dict set centres_of $level $centres
  set inputs $centres
}
foreach level $levels next {half root {}} {
  set node 0
  foreach centre [dict get $centres_of $level] {
    set pattern [expr {$level eq "root" ? "u_merge/u_root/*" : "u_merge/g_$level?$node?.u_node/*"}]
    set width [expr {[area_of [members_of [list $pattern]]] / $density / ($merge_top - $core_y1)}]
    set x1 [expr {$queue_x1 - $width}]
    if {$level ne "root"} {
      set parent [lindex [dict get $centres_of $next] [expr {$node / 2}]]
      set gap {}
      foreach candidate $gaps {
        if {$centre > [lindex $candidate 0] && $centre < [lindex $candidate 1]} {
          set gap $candidate
        }
      }
      if {$gap eq ""} {
        error "merge node $level $node at $centre lies in no channel between tiles"
      }
      lassign $gap gap_x1 gap_x2
      set x1 [expr {$parent > $centre ? $gap_x2 : $gap_x1 - $width}]
    }
    fence merge_${level}_$node [list [list $x1 $core_y1 [expr {$x1 + $width}] $merge_top]] [list $pattern]
    incr node
  }
}

# fabric side, configuration and the mbist controller at the west end, with the west port buffers
lassign [box_of [lindex $tiles 0]] west_x2 - - -
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(h|scan_|test_mode)} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
fence west [list [list $core_x1 $core_y1 $west_x2 $band_top]] [list "u_ahb/*" "u_config/*" "u_mbist/*"] $ports

# each region in the band below its column's channel, but for the buffers of its matrix ports. With
# the whole region in the channel, 1,449 nets crossed the band's top edge below column 1, against
# about 1,700 vertical tracks, and global routing did not converge there (top-route-2); the nets of
# the sram's pins and the tile's west pins cross it in any case. The band fence of column 0 stands
# under the tile's west end, since the fabric side fills the band below its channel.
set region_density 0.4
for {set r 0} {$r < 8} {incr r} {
  set trim [lindex $trims $r]
  set tile [lindex $tiles $r]
  lassign [box_of $trim] - - trim_x2 -
  lassign [box_of $tile] tile_x1 - - -
  set pocket_x1 [expr {$r == 0 ? $core_x1 : [lindex [box_of [lindex $tiles [expr {$r - 1}]]] 2]}]

  # channel
  set ports [list "mx_valid\[$r\]" "mx_ack\[$r\]"]
  for {set bit [expr {40 * $r}]} {$bit < 40 * $r + 40} {incr bit} {
    lappend ports "mx_hit\[$bit\]"
  }
  # The matrix leaves 350 ps for the paths from its ports into the hit registers and the sram's
  # address, and from the mx_ack register to its port. The sram's address, enable and clock pins
  # stand at the north end of its east edge, under the ports, so these cells get a fence of their own
  # there, the top 30 um of the channel: in one fence with the pocket below the sram, the placer put
  # the address gates 135 um below their pins (top-place-19: -97.9 ps from mx_hit into column 1's
  # sram), and in the band the paths ran down the tile's height and back up (top-place-18: -206.6 ps).
  set buffers [adjacent_cells [port_iterms $ports]]
  set buffer_outputs {}
  set buffer_inputs {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend buffer_outputs $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend buffer_inputs $iterm
      }
    }
  }
  # the mx_ack register drives more than 16 pins, so its cone stops short of it
  set port_cells [dict create]
  foreach inst [concat $buffers [cone $buffer_outputs forward 3 1] [cone $buffer_inputs backward 1 1] \
      [cone [macro_iterms $trim {addr_in* ce_in}] backward 2 0] [members_of [list "g_column?$r?.u_region/mx_ack*"]]] {
    dict set port_cells [$inst getName] $inst
  }
  set region [odb::dbRegion_create $block ports_$r]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $trim_x2 [expr {$core_y2 - 30.0}] $tile_x1 $core_y2] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region ports_$r]
  foreach inst [dict values $port_cells] {
    $group addInst $inst
  }

  # the sram's data into the tile's west pins (the trim lane select) in the rest of the channel and
  # the pocket below the sram
  set channel_cells [dict create]
  foreach inst [cone [macro_iterms $tile {in_hit* in_valid}] backward 4 1] {
    if {![dict exists $port_cells [$inst getName]]} {
      dict set channel_cells [$inst getName] $inst
    }
  }
  set channel_cells [dict values $channel_cells]
  set region [odb::dbRegion_create $block column_$r]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $pocket_x1 $band_top $tile_x1 $trim_bottom] {ord::microns_to_dbu $value}]
  odb::dbBox_create $region {*}[lmap value [list $trim_x2 $trim_bottom $tile_x1 [expr {$core_y2 - 30.0}]] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region column_$r]
  set in_channel $port_cells
  foreach inst $channel_cells {
    $group addInst $inst
    dict set in_channel [$inst getName] 1
  }

  # band
  set members {}
  foreach inst [members_of [list "g_column?$r?.u_region/*" "u_time/column_rst_n?$r?*"]] {
    if {![dict exists $in_channel [$inst getName]]} {
      lappend members $inst
    }
  }
  set width [expr {$tile_x1 - $pocket_x1}]
  set band_x1 [expr {$r == 0 ? $tile_x1 : $pocket_x1}]
  set height [expr {[area_of $members] / $region_density / $width}]
  set region [odb::dbRegion_create $block region_$r]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $band_x1 [expr {$band_top - 1.0 - $height}] [expr {$band_x1 + $width}] \
    [expr {$band_top - 1.0}]] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region region_$r]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence column_%d: %d cells by the ports (%.0f um2), %d cells in the channel, %d cells, %.0f um2 of cells in the band, %.1f um high" \
    $r [dict size $port_cells] [area_of [dict values $port_cells]] [llength $channel_cells] [llength $members] [area_of $members] $height]
}

# timing-driven global placement
# the placer's first timing-driven repair stopped on the mbist data polarity of columns 7 and 5
# (RSZ-2008, an internal error of the rebuffering), so the nets that the polarity drives in every
# column are left to the repair after placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set polarity {}
for {set r 0} {$r < 8} {incr r} {
  foreach pin [get_pins -of_objects [get_nets "g_column\\\[$r\\\].u_region/engine_polarity"] -filter "direction == input"] {
    lappend polarity {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
  }
}
puts "placement: [llength $polarity] nets of the mbist data polarity held"
# With the queue over its srams, the same error stopped on the busy flag of column 0's engine, a net
# of nine pins from the engine into the region, so every net from an engine of the band into its
# region is held as well
set engine_nets 0
foreach net [$block getNets] {
  set driver ""
  set outside 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set in_engine [string match {g_column\\\[?\\\].u_region/u_mbist/*} $inst_name]
    if {[$iterm isOutputSignal] && $in_engine} {
      set driver $inst_name
    } elseif {!$in_engine} {
      set outside 1
    }
  }
  if {$driver ne "" && $outside} {
    lappend polarity {*}[get_nets [$net getName]]
    incr engine_nets
  }
}
puts "placement: $engine_nets nets from the band's mbist engines into their regions held"
set_dont_touch $polarity
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
unset_dont_touch $polarity

# the north of the strip
# the tiles block M1 to M6 and the trim srams M1 to M4, so a net whose ends lie in the north on either
# side of a tile has to leave its bounding box by the tile's height to reach the band, and the global
# router did not converge (top-place-3, top-place-4). The regions' fences in the band keep their
# logic out of the north. The channels stay open to the repair: made exclusive, they left it no place
# for a buffer on the nets from the band to an sram's pins, and the run stopped (RSZ-2008).

# west of the first trim sram, above the band, only the row ends
set region [odb::dbRegion_create $block west_north]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value \
  [list $core_x1 $trim_bottom [lindex [box_of [lindex $trims 0]] 0] $core_y2] {ord::microns_to_dbu $value}]
odb::dbGroup_create $region west_north

# the channel between the queue srams, for their pins' wires only; like the north's, the fence is
# set after global placement, since the placer stops on a region with no cell to place (GPL-0304)
set region [odb::dbRegion_create $block queue_channel]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $channel_x1 $core_y1 $channel_x2 $queue_bottom] {ord::microns_to_dbu $value}]
odb::dbGroup_create $region queue_channel

# scan chains by location
# chains 0 to 7 run through the tiles as the RTL wires them; the top's own flops form chain 8 on clk
# and chain 9 on hclk, each running east from the west end through the lower half of the band and
# back through the rest, in 10 um columns up one column and down the next, so that no link between
# two flops in the north crosses a tile
source flow/common/scan.tcl
proc snake {flops direction} {
  set entries {}
  foreach inst $flops {
    set x [ord::dbu_to_microns [flop_x $inst]]
    lappend entries [list [expr {int($x / 10.0)}] [flop_y $inst] $inst]
  }
  set entries [lsort -integer $direction -index 0 $entries]
  set order {}
  set start 0
  set up 1
  while {$start < [llength $entries]} {
    set column [lindex $entries $start 0]
    set end $start
    while {$end < [llength $entries] && [lindex $entries $end 0] == $column} {
      incr end
    }
    foreach entry [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 1 \
        [lrange $entries $start [expr {$end - 1}]]] {
      lappend order [lindex $entry 2]
    }
    set up [expr {!$up}]
    set start $end
  }
  return $order
}
set band_middle [ord::microns_to_dbu [expr {($core_y1 + $band_top) / 2}]]
foreach {clock index} {clk 8 hclk 9} {
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $clock} {
      if {[flop_y $inst] < $band_middle} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
  }
  set order [concat [snake $lower -increasing] [snake $upper -decreasing]]
  connect_scan_chain [usable_chain_end $order] $index
  puts "scan: chain $index on $clock, [llength $order] flops"
}

# ties and electrical repair
# the queue srams' tie cells (their write masks) join the queue's fence, out of the channel
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
set queue_group [$block findGroup queue]
set queue_ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [string match "u_queue/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $queue_group addInst $inst
    incr queue_ties
  }
}
puts "fence queue: $queue_ties tie cells joined"
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
report_tns
write_db build/manor_tp/global_place.odb
