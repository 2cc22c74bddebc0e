source flow/common/setup.tcl
source flow/top/macros.tcl
read_db build/manor_tp/final.odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
read_spef build/manor_tp/views/manor_tp.spef
source $platform/setRC.tcl
file mkdir build/manor_tp/ir

# the platform gives M8 and M9 no resistance, which stops the solver (PSM-0021), so they take the
# values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# activity of the power virus
# the activity comes from the bench's virus run on the final netlist, as sign-off writes it; its file
# fills an array in sign-off's namespace, which has to exist first
namespace eval ::so {}
source $::env(TOP_ACTIVITY)
file copy -force $::env(TOP_ACTIVITY) build/manor_tp/ir/virus_activity.tcl

# macros draw the power that the limits and the tile's own sign-off give them, since their views carry none
set report [open $::env(TILE_REPORT)]
set text [read $report]
close $report
if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> tile_power]} {
  error "$::env(TILE_REPORT) gives no power_mw"
}
set block [ord::get_db_block]
set macro_watts [dict create fakeram_256x128 4.0e-3 fakeregfile_128x64 3.0e-3 manor_tile [expr {$tile_power * 1e-3}]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
  }
}
report_power > build/manor_tp/ir/power.txt

# bump feed points
# each point becomes a square of its strap's width on the net's own M9 strap, and the net's
# other pins stop feeding it, as in sign-off's drop check
set sources [open build/manor_tp/reports/power_sources.toml]
set lines [split [read $sources] \n]
close $sources
set tech [ord::get_db_tech]
foreach line $lines {
  if {![regexp {^sources\.(\w+) = (.*)$} $line -> net_name points]} {
    continue
  }
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set squares {}
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set left [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
        set bottom [expr {min(max($y - $width / 2, $y1), $y2 - $width)}]
        lappend squares [list $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
        break
      }
    }
  }
  puts "ir: $net_name fed at [llength $squares] points"

  set pins_wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $pins_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach square $squares {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$square
  }
  $pin setPlacementStatus FIRM
}

# static drop
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file build/manor_tp/ir/$net_name.voltage.csv \
    -error_file build/manor_tp/ir/$net_name.error.txt
}

# drop map on M1, with the macros' outlines over it
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop ShowLegend 1
save_image -resolution 1.0 -display_option {{Layers/*} false} -display_option {{Heat Maps/IR Drop} true} \
  build/manor_tp/ir/ir_vdd.png
