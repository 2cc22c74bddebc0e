#!/usr/bin/env tclsh

set limit_pct 28.0
set tile_name manor_tile
set top_name manor_tp
set macro_pattern {^(fakeram_\w+|fakeregfile_\w+|manor_tile)$}
set physical_pattern {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$}
set keywords {module input output inout wire reg assign supply0 supply1 tri endmodule}

proc fail {message} {
  puts "FAIL slvt: $message"
  exit 1
}

# each module's cells and submodule instances
proc read_netlist {path} {
  global keywords
  if {![file readable $path]} {
    fail "netlist $path is missing"
  }
  set file [open $path]
  set modules [dict create]
  set module ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type instance]} {
      if {$type ni $keywords} {
        dict lappend modules $module [string trimleft $type \\]
      }
    }
  }
  close $file
  if {[dict size $modules] == 0} {
    fail "no module found in $path"
  }
  return $modules
}

# flavour counts of the cells under one module; the other level and macros are counted apart
proc count_cells {modules name counts} {
  global macro_pattern physical_pattern
  foreach type [dict get $modules $name] {
    if {[dict exists $modules $type]} {
      set counts [count_cells $modules $type $counts]
    } elseif {[regexp $physical_pattern $type]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> suffix]} {
      dict incr counts $suffix
    } elseif {[regexp $macro_pattern $type]} {
      dict incr counts macro:$type
    } else {
      fail "cell $type in $name has no known Vt suffix"
    }
  }
  return $counts
}

proc flavours {counts} {
  set result {}
  foreach suffix {SL L R} {
    if {[dict exists $counts $suffix]} {
      lappend result [dict get $counts $suffix]
    } else {
      lappend result 0
    }
  }
  return $result
}

proc share {slvt total} {
  if {$total == 0} {
    fail "no cells counted"
  }
  return [expr {100.0 * $slvt / $total}]
}

if {[llength $argv] != 2} {
  fail "usage: check_slvt.tcl TILE_NETLIST TOP_NETLIST"
}
lassign $argv tile_path top_path

set tile_modules [read_netlist $tile_path]
set top_modules [read_netlist $top_path]
foreach {modules name path} [list $tile_modules $tile_name $tile_path $top_modules $top_name $top_path] {
  if {![dict exists $modules $name]} {
    fail "module $name not found in $path"
  }
}

set tile_counts [count_cells $tile_modules $tile_name {}]
set top_counts [count_cells $top_modules $top_name {}]
if {![dict exists $top_counts macro:$tile_name]} {
  fail "$top_path holds no instance of $tile_name"
}
set copies [dict get $top_counts macro:$tile_name]

# per level, then the top's own cells with every copy of the tile
set failed 0
lassign [flavours $tile_counts] tile_slvt tile_lvt tile_rvt
lassign [flavours $top_counts] top_slvt top_lvt top_rvt
set tile_total [expr {$tile_slvt + $tile_lvt + $tile_rvt}]
set top_total [expr {$top_slvt + $top_lvt + $top_rvt}]
set design_slvt [expr {$top_slvt + $copies * $tile_slvt}]
set design_lvt [expr {$top_lvt + $copies * $tile_lvt}]
set design_rvt [expr {$top_rvt + $copies * $tile_rvt}]
set design_total [expr {$top_total + $copies * $tile_total}]

foreach {level slvt lvt rvt total} [list \
    $tile_name $tile_slvt $tile_lvt $tile_rvt $tile_total \
    $top_name $top_slvt $top_lvt $top_rvt $top_total \
    "design ($top_name + $copies x $tile_name)" $design_slvt $design_lvt $design_rvt $design_total] {
  set pct [share $slvt $total]
  set verdict PASS
  if {$pct > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s slvt: %s %.1f%% SLVT (%d SLVT, %d LVT, %d RVT of %d cells), limit %.0f%%" \
    $verdict $level $pct $slvt $lvt $rvt $total $limit_pct]
}
exit $failed
