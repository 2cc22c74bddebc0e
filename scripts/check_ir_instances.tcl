#!/usr/bin/env tclsh

set limit_pct 2.4
set rails {VDD VSS}
set instance_pattern *u_tile

proc fail {message} {
  puts "FAIL ir_instances: $message"
  exit 1
}

# the kit's typical supply, which the drop analysis runs at
proc nominal_supply {} {
  set path $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
    fail "no nom_voltage in $path"
  }
  return $volts
}

# {instance voltage} of every row
proc read_voltages {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set header [split [gets $file] ,]
  set instance_column -1
  set voltage_column -1
  for {set i 0} {$i < [llength $header]} {incr i} {
    set name [string tolower [string trim [lindex $header $i] " \"\r"]]
    if {$instance_column < 0 && [string match *instance* $name]} {
      set instance_column $i
    }
    if {$voltage_column < 0 && [string match *voltage* $name]} {
      set voltage_column $i
    }
  }
  if {$instance_column < 0 || $voltage_column < 0} {
    fail "$path has no instance or voltage column"
  }
  set rows {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set instance [string trim [lindex $fields $instance_column] " \"\r"]
    set voltage [string trim [lindex $fields $voltage_column] " \"\r"]
    if {![string is double -strict $voltage]} {
      fail "$path line $number: cannot read a voltage"
    }
    lappend rows $instance $voltage
  }
  close $file
  if {[llength $rows] == 0} {
    fail "$path has no rows"
  }
  return $rows
}

proc drop_pct {rail voltage supply} {
  if {[string match VSS* $rail]} {
    return [expr {100.0 * $voltage / $supply}]
  }
  return [expr {100.0 * ($supply - $voltage) / $supply}]
}

if {[llength $argv] < 2} {
  fail "usage: check_ir_instances.tcl TOP_IR_DIR TILE_IR_DIR \[COPIES\]"
}
lassign $argv top_dir tile_dir copies
if {$copies eq ""} {
  set copies 8
}
set supply [nominal_supply]

set failed 0
foreach rail $rails {
  set tile_worst 0.0
  foreach {instance voltage} [read_voltages $tile_dir/$rail.voltage.csv] {
    set tile_worst [expr {max($tile_worst, [drop_pct $rail $voltage $supply])}]
  }

  # worst drop at each instance's pins at the top
  set at_pins [dict create]
  foreach {instance voltage} [read_voltages $top_dir/$rail.voltage.csv] {
    if {![string match $instance_pattern $instance]} {
      continue
    }
    set drop [drop_pct $rail $voltage $supply]
    if {![dict exists $at_pins $instance] || $drop > [dict get $at_pins $instance]} {
      dict set at_pins $instance $drop
    }
  }
  if {[dict size $at_pins] != $copies} {
    fail "$rail: [dict size $at_pins] tile instances in $top_dir/$rail.voltage.csv, expected $copies"
  }

  set worst_instance ""
  set worst -1.0
  foreach instance [lsort -dictionary [dict keys $at_pins]] {
    set total [expr {[dict get $at_pins $instance] + $tile_worst}]
    puts [format "ir_instances: %s %s %.3f%% at its pins + %.3f%% inside = %.3f%%" \
      $rail $instance [dict get $at_pins $instance] $tile_worst $total]
    if {$total > $worst} {
      set worst $total
      set worst_instance $instance
    }
  }
  set verdict PASS
  if {$worst > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s ir_instances: %s worst %.3f%% of %.2f V at %s, limit %.1f%%" \
    $verdict $rail $worst $supply $worst_instance $limit_pct]
}
exit $failed
