source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/fences.tcl
read_db build/manor_tp/place.odb
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's clock wire is 51 ohm/um, and the tree runs on M5 with 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# macro clock pins off the tree
# the builder balanced the tiles' insertion delay with 1,488 delay buffers and clocked registers
# 1.2 to 5 ns late, and it puts srams on the macro tree ahead of their registers. Tiles and srams
# are taken off here and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a clock port"
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# clock tree
# the builder still puts the clock gates on a tree of their own and delays the register tree to
# match it; BUFx24 alone, 80 um apart, and gates clustered within 50 um gave the lowest mean latency
# of the settings tried (675 ps against 780 with BUFx12 and the default clustering)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -buf_list BUFx24_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R \
  -distance_between_buffers 80 -macro_clustering_size 4 -macro_clustering_max_diameter 50 -repair_clock_nets
set displacement {60 100}
clear_fences
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# tile insertion delay, the max_clock_tree_path of the slow view's clk pin
set view [open $::env(TOP_TILE_VIEWS)/manor_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "the tile's slow view gives clk no max_clock_tree_path"
}
set ::clock_tree_built 1
set mean [mean_clock_arrival clk slow]
puts [format "cts: registers on clk at %.1f ps on average, tile insertion %.1f ps" $mean $insertion]

# taps on the register tree
# every tree buffer that reaches the port through buffers alone, so that no clock gate stands in
# front of a macro
proc buffered_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set port [buffered_root $inst]
  set output [get_pins -quiet [$inst getName]/Y]
  if {$port eq "" || $output eq ""} {
    continue
  }
  set leaf 0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isSequential] && [$sink isInputSignal]} {
      set leaf 1
    }
  }
  lassign [$inst getLocation] x y
  dict lappend taps $port [list [[$inst findITerm Y] getNet] $x $y [get_property $output arrival_max_rise] $leaf]
}

proc nearest_tap {taps x y target {leaves_only 0}} {
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival leaf
    if {$leaves_only && !$leaf} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# each tile hangs on the tap whose arrival is the register mean less the tile's insertion, and each
# sram on the nearest leaf, like the registers around it; the clock port itself is no tap, since
# wires to the tiles would slow the whole tree's root
# every macro clock pin gets a buffer of its own beside it, which parts the tree from the tile's
# input load. An sram fed so from a leaf still saw its clock 340 ps after the reference register at
# SS (170 ps of buffer and wire behind a leaf already 60 ps above the mean), and hold repair stopped
# at -277 ps on the matrix inputs into its address pins. Its tap is therefore taken from any level
# of the tree, aimed 200 ps ahead of the register mean, so that the pin sees about the mean.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm net
  set port [[lindex [$net getBTerms] 0] getName]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - pin_x pin_y
  if {[[$inst getMaster] getName] eq "manor_tile"} {
    set tap [nearest_tap [dict get $taps $port] $pin_x $pin_y [expr {$mean - $insertion}]]
  } else {
    set tap [nearest_tap [dict get $taps $port] $pin_x $pin_y [expr {$mean - 200.0}]]
  }
  lassign $tap tap_net - - arrival
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block macro_clock_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr index
  puts [format "cts: %s/%s on %s, %.1f ps" [$inst getName] [[$iterm getMTerm] getName] [$tap_net getName] $arrival]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
clear_fences
detailed_placement -max_displacement $displacement

# port budgets against the built tree
read_sdc constraints/top/manor_tp.sdc
estimate_parasitics -placement
foreach pair $macro_clocks {
  lassign $pair iterm
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin ne ""} {
    puts [format "cts: %s at %.1f ps, register mean %.1f ps" [get_property $pin full_name] [get_property $pin arrival_max_rise] $mean]
  }
}
report_worst_slack -max
report_tns
report_worst_slack -min

# setup, then hold at both corners
# setup repair works on the worst endpoint only and skips the last-gasp sizing, since the worst
# paths (the tiles' reset from one merged register, the merge nodes) need the rtl or synthesis: on a
# fifth of the endpoints it ran 22 minutes, moved the worst slack from -1,315 to -933 ps, and
# -max_iterations did not bound it
repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose
clear_fences
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement

file mkdir build/manor_tp/reports
write_db build/manor_tp/cts.odb
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/cts_hold.txt
report_clock_skew > build/manor_tp/reports/cts_skew.txt
