source flow/common/setup.tcl
set from $::env(SPREAD_FROM)
set to $::env(SPREAD_TO)
set reports [file dirname $to]/reports
set stem [file rootname [file tail $to]]

# the chain spreads the placed tree before the route; SPREAD_ROUTED=1 spreads a routed database and
# reroutes the moved cells' nets, as tile-spread-2 did
set routed [expr {[info exists ::env(SPREAD_ROUTED)] && $::env(SPREAD_ROUTED)}]
read_db $from
set ::clock_tree_built 1
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $reports
set block [ord::get_db_block]

# parasitics
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner [file rootname $from].spef
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_worst_slack -min

# hot cells
# the data inputs are held still, so that the estimate is the clock network's, which draws the
# current at the rails' hot spots; it reads about 0.8 of the power-virus figure of these cells
set_power_activity -input -activity 0
set scene [sta::find_scene [lindex $corners 0]]
set hot [dict create]
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set uw [expr {[lindex [sta::instance_power $cell $scene] 3] * 1e6}]
  if {$uw >= 5.0} {
    dict set hot [$inst getName] $uw
  }
}
puts "spread: [dict size $hot] cells of 5 uW or more"

# rows and straps
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows [expr {$y / $height}] [list $x [expr {$x + [$row getSiteCount] * $site}] $y [$row getOrient]]
}
set straps [dict create]
foreach net {VDD VSS} {
  set columns {}
  set bands {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "M6"} {
        lappend bands [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  dict set straps $net M5 [lsort -integer -unique $columns]
  dict set straps $net M6 [lsort -integer -unique $bands]
}

proc between {positions value} {
  set n 0
  foreach position $positions {
    if {$position > $value} {
      break
    }
    incr n
  }
  return $n
}

# the rail sections and the strap meshes that a cell of this row and centre feeds
proc supply_keys {row centre} {
  global rows straps height
  lassign [dict get $rows $row] x0 x1 y orient
  if {$orient eq "R0"} {
    set rails [list VDD [expr {$row + 1}] VSS $row]
  } else {
    set rails [list VDD $row VSS [expr {$row + 1}]]
  }
  set middle [expr {$y + $height / 2}]
  set keys {}
  foreach {net rail} $rails {
    set column [between [dict get $straps $net M5] $centre]
    lappend keys [list rail $net $rail $column] [list mesh $net [between [dict get $straps $net M6] $middle] $column]
  }
  return $keys
}

# occupancy and load
# a rail section between two M5 straps keeps one clock leaf buffer (about 8 uW here), and the mesh
# between two M5 and two M6 straps about five; a lone cell over budget stays where it is. Five leaf
# buffers on one VDD rail section gave 2.9 mV against the 2.1 mV limit, a lone 17 uW buffer 1.0 mV.
set budget [dict create rail 12.0 mesh 40.0]
if {$routed} {
  remove_fillers
  global_route -start_incremental
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $height}]} {$row * $height < [$box yMax]} {incr row} {
    dict set occupied $row [$inst getName] [list [$box xMin] [$box xMax]]
  }
}
set load [dict create]
set members [dict create]
dict for {name uw} $hot {
  set box [[$block findInst $name] getBBox]
  foreach key [supply_keys [expr {[$box yMin] / $height}] [expr {([$box xMin] + [$box xMax]) / 2}]] {
    dict set load $key [expr {([dict exists $load $key] ? [dict get $load $key] : 0) + $uw}]
    dict lappend members $key $name
  }
}

proc over_budget {} {
  global load members budget skipped
  set worst {}
  set worst_load 0
  dict for {key uw} $load {
    if {$uw > [dict get $budget [lindex $key 0]] && [llength [dict get $members $key]] > 1
        && ![dict exists $skipped $key] && $uw > $worst_load} {
      set worst $key
      set worst_load $uw
    }
  }
  return $worst
}

# the nearest legal place, one free site clear of each neighbour, whose supply keys stay in budget
proc nearest_place {name} {
  global block rows occupied height site load budget hot
  set box [[$block findInst $name] getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set home [expr {[$box yMin] / $height}]
  set uw [dict get $hot $name]
  set best {}
  set best_cost 15000
  for {set row [expr {$home - 20}]} {$row <= $home + 20} {incr row} {
    if {![dict exists $rows $row]} {
      continue
    }
    set row_cost [expr {abs($row - $home) * $height}]
    if {$row_cost >= $best_cost} {
      continue
    }
    lassign [dict get $rows $row] x0 x1
    set spans {}
    dict for {other span} [dict get $occupied $row] {
      if {$other ne $name} {
        lappend spans $span
      }
    }
    lappend spans [list $x1 $x1]
    set free_from [expr {$x0 - $site}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      set low [expr {$free_from + $site}]
      set high [expr {$left - $site - $width}]
      if {$low <= $high} {
        set x [expr {min(max($centre - $width / 2, $low), $high)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        if {$x < $low} {
          incr x $site
        }
        set cost [expr {$row_cost + abs($x + $width / 2 - $centre)}]
        if {$x <= $high && $cost < $best_cost} {
          set fits 1
          foreach key [supply_keys $row [expr {$x + $width / 2}]] {
            if {[dict exists $load $key] && [dict get $load $key] > 0
                && [dict get $load $key] + $uw > [dict get $budget [lindex $key 0]]} {
              set fits 0
            }
          }
          if {$fits} {
            set best [list $row $x]
            set best_cost $cost
          }
        }
      }
      set free_from [expr {max($free_from, $right)}]
    }
  }
  return [list $best $best_cost]
}

# moves
set skipped [dict create]
set moved [dict create]
set log [open $reports/${stem}_moves.txt w]
while {[set key [over_budget]] ne ""} {
  set choice {}
  set choice_cost 15000
  foreach name [lsort [dict get $members $key]] {
    if {[dict exists $moved $name]} {
      continue
    }
    lassign [nearest_place $name] place cost
    if {$place ne "" && $cost < $choice_cost} {
      set choice [list $name {*}$place]
      set choice_cost $cost
    }
  }
  if {$choice eq ""} {
    puts "spread: no place keeps $key in budget"
    dict set skipped $key 1
    continue
  }
  lassign $choice name row x
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set old_row [expr {[$box yMin] / $height}]
  set old_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach old [supply_keys $old_row $old_centre] {
    dict set load $old [expr {[dict get $load $old] - [dict get $hot $name]}]
    dict set members $old [lsearch -all -inline -not -exact [dict get $members $old] $name]
  }
  set orient [$inst getOrient]
  set row_orient [lindex [dict get $rows $row] 3]
  if {$orient in {MY R180}} {
    set orient [expr {$row_orient eq "R0" ? "MY" : "R180"}]
  } else {
    set orient $row_orient
  }
  $inst setOrient $orient
  $inst setLocation $x [lindex [dict get $rows $row] 2]
  set box [$inst getBBox]
  dict unset occupied $old_row $name
  dict set occupied $row $name [list [$box xMin] [$box xMax]]
  foreach new [supply_keys $row [expr {([$box xMin] + [$box xMax]) / 2}]] {
    dict set load $new [expr {([dict exists $load $new] ? [dict get $load $new] : 0) + [dict get $hot $name]}]
    dict lappend members $new $name
  }
  dict set moved $name 1
  puts $log [format "%-48s %5.1f uW  (%.3f %.3f) -> (%.3f %.3f)" $name [dict get $hot $name] \
    [expr {$old_centre / 1000.0}] [expr {$old_row * $height / 1000.0}] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $log
puts "spread: [dict size $moved] cells moved, [dict size $skipped] supply keys left over budget"
check_placement -verbose
if {!$routed} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  write_db $to
  exit
}

# drop the wires of the moved cells' nets
set touched [dict create]
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "spread: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_$stem.rpt

# fill
# as in the route stage, fill goes in before detailed routing so that the router sees the decaps' M1
set fillers {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# detailed routing, extraction and reports run in sessions of their own (flow/common/eco_route.tcl)
write_db [file rootname $to]_pre.odb
