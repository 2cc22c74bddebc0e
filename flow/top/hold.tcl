source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/fences.tcl
source flow/top/join.tcl
source flow/top/balance.tcl
source flow/top/supplies.tcl
set from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "build/manor_tp/groute.odb"}]
set to [expr {[info exists ::env(HOLD_TO)] ? $::env(HOLD_TO) : "build/manor_tp/hold.odb"}]
read_db $from
set ::clock_tree_built 1
# the flow's mode with the scan enable free, so that shift paths are repaired with the functional ones
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc constraints/top/manor_tp.sdc
unset_case_analysis [get_ports scan_en]
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
file mkdir build/manor_tp/reports
set block [ord::get_db_block]

# hold repair in batches
# the resizer's hold repair updates the global route's parasitics after every buffer it places, and
# on top-groute-22 it worked 17 endpoints a minute on 9,003 failing ones. Here every failing
# endpoint gets, in one batch, a chain of delay cells in front of one pin of its worst hold path,
# as long as its worse corner needs; the layout is then legalised, routed again and timed; a
# further batch may take what is left.
# The chain stands in front of the pin nearest the endpoint whose setup slack at the slow corner
# pays for it, so that a pin that a setup-critical path shares (the trim srams' address pins, which
# the matrix inputs reach from the ports) is passed over for one on the hold path's own branch. It is
# made of the kit's hold cells, the longest first: on top-groute-25 chains of BUFx2 (13 ps at the
# fast corner) took 15,818 cells for 8,554 endpoints (top-hold-1), and the legaliser spread them up
# to 80 um; HB4xp67 gives about 35 ps at the fast corner and 70 ps at the slow one for 1.4 times
# the area of a BUFx2. Its cells stand between the pin and the driver of its net, at most 3 um
# apart, so that a chain does not pile up on the pin.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
set setup_margin 10.0
# each cell's delay with the next cell's input for load, at the fast and the slow corner, counted a
# little short, so that a batch does not overshoot
set elements [list \
  [list HB4xp67_ASAP7_75t_R 33.0 66.0] \
  [list HB3xp67_ASAP7_75t_R 25.0 50.0] \
  [list HB2xp67_ASAP7_75t_R 18.0 36.0] \
  [list HB1xp67_ASAP7_75t_R 12.0 23.0]]
set chain_count 0

if {[info exists ::env(HOLD_NO_ROUTE)]} {
  estimate_parasitics -placement
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50 -verbose
  estimate_parasitics -global_routing
}

# the cells of a chain for a delay needed at each corner, and its delay at the slow corner
proc chain_cells {need_fast need_slow} {
  global elements
  set cells {}
  set fast 0.0
  set slow 0.0
  while {$fast < $need_fast || $slow < $need_slow} {
    set pick [lindex $elements 0]
    foreach element [lreverse $elements] {
      lassign $element master element_fast element_slow
      if {$fast + $element_fast >= $need_fast && $slow + $element_slow >= $need_slow} {
        set pick $element
        break
      }
    }
    lassign $pick master element_fast element_slow
    lappend cells $master
    set fast [expr {$fast + $element_fast}]
    set slow [expr {$slow + $element_slow}]
  }
  return [list $cells $slow]
}

# the pin of a hold path where a chain of that slow delay fits: the path's input pins from the
# endpoint back, the first whose setup slack pays for the chain
proc path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return [lrange $pins 1 end]
}

proc chain_pin {pins slow_delay} {
  global setup_margin
  foreach name [lreverse $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup eq "" || $setup - $setup_margin >= $slow_delay} {
      return $pin
    }
  }
  return ""
}

# the legaliser keeps a cell of no group off every fence's rows: a batch of 10,640 cells placed in
# no group on top-groute-25's database (placement parasitics) was legalised up to 116 um away, with
# HPWL 11% up, and setup fell from -222.5 to -299.3 ps. A chain cell joins the fence it stands in.
proc join_fence_at {inst x y} {
  global block
  foreach region [$block getRegions] {
    if {[inside $x $y [$region getBoundaries]]} {
      [lindex [$region getGroups] 0] addInst $inst
      return
    }
  }
}

proc hold_batch {round} {
  global block hold_margin chain_count
  # the delay each failing endpoint needs at each corner, and its worst path
  set need [dict create]
  set worst_path [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      set name [get_full_name [get_property $path endpoint]]
      set missing [expr {$hold_margin - [get_property $path slack]}]
      if {![dict exists $need $name]} {
        dict set need $name [dict create slow 0.0 fast 0.0]
      }
      dict set need $name $corner $missing
      # the chain goes on the path of the corner that needs more cells; a path is read at once,
      # since the next search frees it
      if {$corner eq "fast" || ![dict exists $worst_path $name]} {
        dict set worst_path $name [path_pins $path]
      }
    }
  }
  # a chain for each endpoint, on the pin nearest it that has the setup slack; endpoints whose
  # paths meet on one pin share one chain, the longest they need
  set plans [dict create]
  set short 0
  set skipped 0
  dict for {name corners} $need {
    lassign [chain_cells [dict get $corners fast] [dict get $corners slow]] cells slow_delay
    set pin [chain_pin [dict get $worst_path $name] $slow_delay]
    # no pin pays for the whole chain: the longest chain that the endpoint's own pin pays for
    if {$pin eq ""} {
      incr short
      set pin [get_pins -quiet [lindex [dict get $worst_path $name] end]]
      if {$pin eq ""} {
        incr skipped
        continue
      }
      set room [get_property $pin slack_max]
      set cells {}
      set want 12.0
      while {$want <= [dict get $corners fast] + 12.0} {
        lassign [chain_cells $want 0.0] try try_slow
        if {$room - $::setup_margin < $try_slow} {
          break
        }
        set cells $try
        set want [expr {$want + 12.0}]
      }
      if {[llength $cells] == 0} {
        continue
      }
    }
    set key [get_full_name $pin]
    if {![dict exists $plans $key] || [llength [dict get $plans $key]] < [llength $cells]} {
      dict set plans $key $cells
    }
  }
  set placed 0
  set fixed 0
  dict for {name cells} $plans {
    if {[catch {sta::sta_to_db_pin [get_pins $name]} term] || $term eq "NULL" || $term eq ""} {
      incr skipped
      continue
    }
    set inst [$term getInst]
    set net [$term getNet]
    if {$net eq "NULL" || [$inst isDoNotTouch] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    # the chain runs from the net's driver towards the pin, its last cell beside the pin
    lassign [$inst getLocation] x y
    set driver_x $x
    set driver_y $y
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] driver_x driver_y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [$box xCenter]
      set driver_y [$box yCenter]
    }
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set count [llength $cells]
    set previous $net
    for {set i 0} {$i < $count} {incr i} {
      # cell i stands (count - i) steps back from the pin, a step at most 3 um
      set back [expr {min($length * ($count - $i) / double($count + 1), [ord::microns_to_dbu 3.0] * ($count - $i))}]
      set fraction [expr {$length > 0 ? $back / double($length) : 0.0}]
      set cell_x [expr {int($x + ($driver_x - $x) * $fraction)}]
      set cell_y [expr {int($y + ($driver_y - $y) * $fraction)}]
      set master [[ord::get_db] findMaster [lindex $cells $i]]
      # names go on from those of an earlier session's batch on the same database: a batch on
      # top-hold-3's database stopped at the first name that was taken (dbInst_create gives NULL)
      while {[$block findInst hold_chain_$chain_count] ne "NULL" || [$block findNet hold_chain_${chain_count}_out] ne "NULL"} {
        incr chain_count
      }
      set buffer [odb::dbInst_create $block $master hold_chain_$chain_count]
      $buffer setLocation $cell_x $cell_y
      $buffer setPlacementStatus PLACED
      join_fence_at $buffer $cell_x $cell_y
      set out [odb::dbNet_create $block hold_chain_${chain_count}_out]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out
      set previous $out
      incr chain_count
    }
    $term disconnect
    $term connect $previous
    incr placed $count
    incr fixed
  }
  puts [format "hold: batch %d, %d endpoints failing, %d cells in %d chains, %d endpoints on a shorter chain at their own pin, %d pins skipped" \
    $round [dict size $need] $placed $fixed $short $skipped]
  return $placed
}

proc reroute_after {script} {
  if {[info exists ::env(HOLD_NO_ROUTE)]} {
    uplevel 1 $script
    join_fences
    clear_fences
    legalize {60 100}
    estimate_parasitics -placement
    return
  }
  # a new global route of every net rather than an incremental one: after a batch of 18,379
  # buffers on top-groute-23's database the incremental route had not ended in 20 minutes, where
  # the whole route takes about 12
  uplevel 1 $script
  join_fences
  clear_fences
  legalize {60 100}
  global_route -congestion_iterations 50 -verbose
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

report_worst_slack -max
report_worst_slack -min
report_tns -min
# one batch by default: on top-groute-23's database with placement parasitics a second batch found
# 550 endpoints, 505 of them without the setup slack for a buffer, and placed 46 buffers
set rounds [expr {[info exists ::env(HOLD_ROUNDS)] ? $::env(HOLD_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set placed 0
  reroute_after {
    set placed [hold_batch $round]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  if {$placed == 0} {
    break
  }
}
check_placement -verbose
puts "hold: [connect_supplies] supply pins connected that global_connect had left open"

report_design_area
set ::env(SIGNOFF_MODE) func
read_sdc constraints/top/manor_tp.sdc
if {[info exists ::env(HOLD_NO_ROUTE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
puts "hold: functional mode"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "hold: worst hold at the $corner corner, functional mode"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format summary
}
arrival_line "hold: repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/hold_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/hold_hold.txt
write_db $to
