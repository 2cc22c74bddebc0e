source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/fences.tcl
source flow/top/join.tcl
source flow/top/balance.tcl
source flow/top/test_mode.tcl
read_db build/manor_tp/place.odb
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's clock wire is 51 ohm/um, and the tree runs on M5 with 19
set_wire_rc -clock -layer M5
file mkdir build/manor_tp/reports

set block [ord::get_db_block]

# repeaters for the test mode port, which no repair buffers
buffer_test_mode 100

# clock gates beside their registers
# a gate inside a region's fence below its sram drove its registers in the band through 220 ps
# of wire and a subtree of its own, 630 ps after the free registers beside them (hold -486 ps
# in top-cts-3), so each gate leaves its fence for the centre of its registers. An ICGx1 still
# took 227 ps to drive its subtree (top-cts-4), so the gates are ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $inst swapMaster $gate_master
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL" && ![inside $x $y [[$group getRegion] getBoundaries]]} {
    $group removeInst $inst
  }
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > [ord::microns_to_dbu 20]} {
    $inst setLocation $x $y
    incr moved_gates
  }
  # a gate that leaves its fence joins the one it now stands in: column 0's hit gate, moved to its
  # registers in the fence by the matrix ports, in no group, failed legalisation and then moved
  # 93 um (top-cts-29, stopped)
  lassign [$inst getLocation] gate_x gate_y
  if {[$inst getGroup] eq "NULL"} {
    foreach region [$block getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE" && [llength [$region getGroups]] > 0 && [inside $gate_x $gate_y [$region getBoundaries]]} {
        [lindex [$region getGroups] 0] addInst $inst
        break
      }
    }
  }
}
puts "cts: $moved_gates clock gates moved to their registers"
join_fences
clear_fences
legalize {60 100}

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
# of the settings tried (675 ps against 780 with BUFx12 and the default clustering). Without level
# balance, hold repair stalled at -184 ps on scan paths inside one merge node, where gated and free
# registers meet, so the levels behind the gates are balanced.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -buf_list BUFx24_ASAP7_75t_R -root_buf BUFx24_ASAP7_75t_R \
  -distance_between_buffers 80 -macro_clustering_size 4 -macro_clustering_max_diameter 50 -repair_clock_nets \
  -balance_levels
puts "cts: [spread_clock_repeaters wire* 3] clock repeaters spread along their wires"
set displacement {60 100}
join_fences
clear_fences
legalize $displacement
estimate_parasitics -placement

# tile insertion delay, the max_clock_tree_path of the slow view's clk pin
set insertion [tile_insertion]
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

proc nearest_tap {taps x y target {within 1e9}} {
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival leaf
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > $within} {
      continue
    }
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
# of the tree. That buffer then stood far from its pin (see place_beside_pin), and the aim was 200 ps
# ahead of the register mean; beside the pin, the buffer and its short wire take about 60 ps, so the
# aim is 60 ps ahead, and the correction below takes out what is left.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

# trunks to the tiles
# the far tiles need their pins at the register mean less the tile's insertion (362 ps), and taps
# of the register tree reached them 42 to 319 ps late (top-cts-10). Each tile gets a trunk of its
# own from a root buffer beside the clock port: LVT BUFx24 every 100 um, up from the port and then
# along the band below the tiles, which reached the far tiles at about 490 ps; the register tree is
# then balanced to the latest tile.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [ord::microns_to_dbu 5]
set trunk_step [ord::microns_to_dbu 100]
set trunk_root [odb::dbInst_create $block $trunk_master clock_trunk_root]
$trunk_root setLocation $root_x $root_y
$trunk_root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk_root]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect $port_net
[$trunk_root findITerm Y] connect $trunk_net
proc tile_trunk {name pin_x pin_y} {
  global block trunk_master trunk_net root_x root_y trunk_step
  set band_y [expr {$pin_y - [ord::microns_to_dbu 3]}]
  set rise [expr {abs($band_y - $root_y)}]
  set count [expr {int(($rise + abs($pin_x - $root_x)) / $trunk_step)}]
  set previous $trunk_net
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$i * $trunk_step}]
    if {$distance <= $rise} {
      set x $root_x
      set y [expr {$root_y + $distance}]
    } else {
      set y $band_y
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($distance - $rise)}]
    }
    set buffer [odb::dbInst_create $block $trunk_master ${name}_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_$i]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set previous $net
  }
  return $previous
}

# a macro's clock buffer stands outside the macro, beside the edge nearest its clock pin, and joins
# the fence that holds that spot. Set on the pin itself it lay inside the macro, where
# the fence clearing put it on a random row of the band: the trim srams' buffers stood 140 to 172 um
# below their pins (top-groute-25), and the wire, which does not speed up with the cells, clocked
# the srams about 65 ps late at the fast corner, the worst hold misses of the layout (-94 ps at the
# address and write data pins), with 362 ps of slew at the pin
proc place_beside_pin {buffer iterm} {
  global block
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set master [$buffer getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [ord::microns_to_dbu 0.5]
  set edges [list \
    [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]] \
    [list [expr {[$macro xMax] - $pin_x}] [expr {[$macro xMax] + $gap}] [expr {$pin_y - $height / 2}]] \
    [list [expr {$pin_y - [$macro yMin]}] [expr {$pin_x - $width / 2}] [expr {[$macro yMin] - $gap - $height}]] \
    [list [expr {[$macro yMax] - $pin_y}] [expr {$pin_x - $width / 2}] [expr {[$macro yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # the buffer joins the fence it stands in: in a first try with the buffers in no group, the
  # legalisation after them failed on one cell and then moved a cell 99 um
  foreach region [$block getRegions] {
    if {[inside $x $y [$region getBoundaries]] && [$buffer getGroup] eq "NULL"} {
      [lindex [$region getGroups] 0] addInst $buffer
    }
  }
}

set goals [dict create]
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm net
  set port [[lindex [$net getBTerms] 0] getName]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - pin_x pin_y
  if {[[$inst getMaster] getName] eq "manor_tile"} {
    set tap_net [tile_trunk clock_trunk_$index $pin_x $pin_y]
    set arrival 0.0
  } else {
    set tap [nearest_tap [dict get $taps $port] $pin_x $pin_y [expr {$mean - 60.0}]]
    lassign $tap tap_net - - arrival
  }
  dict set goals $iterm [expr {[[$inst getMaster] getName] eq "manor_tile" ? $mean - $insertion : $mean}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  place_beside_pin $buffer $iterm
  set pin_net [odb::dbNet_create $block macro_clock_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr index
  puts [format "cts: %s/%s on %s, %.1f ps" [$inst getName] [[$iterm getMTerm] getName] [$tap_net getName] $arrival]
}

# taps corrected by the measured arrival
# the wire from the tap and the buffer's own delay put the macros' pins 35 to 200 ps behind their
# goal. Each sram moves once, before the clock nets are buffered, to the tap that is as much
# earlier as its pin was late, among the taps no further than the first, since a tap further off
# brings a longer wire: with any tap allowed, a second round took the root for the far tiles and
# put them 420 ps late.
read_sdc constraints/top/manor_tp.sdc
estimate_parasitics -placement
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm net
  if {[[[$iterm getInst] getMaster] getName] eq "manor_tile"} {
    incr index
    continue
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set buffer [$block findInst macro_clock_buffer_$index]
  set input [$buffer findITerm A]
  set error [expr {[get_property $pin arrival_max_rise] - [dict get $goals $iterm]}]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set tap ""
  foreach candidate [dict get $taps $port] {
    lassign $candidate tap_net tap_x tap_y tap_arrival
    if {$tap_net eq [$input getNet]} {
      set reach [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
      set tap [nearest_tap [dict get $taps $port] $pin_x $pin_y [expr {$tap_arrival - $error}] [expr {$reach + 20.0}]]
    }
  }
  if {$tap eq ""} {
    error "[get_property $pin full_name] hangs on no tap of the tree"
  }
  if {[lindex $tap 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $tap 0]
  }
  puts [format "cts: %s off by %.1f ps, tap %s at %.1f ps" [get_property $pin full_name] $error \
    [[lindex $tap 0] getName] [lindex $tap 3]]
  incr index
}

global_connect
estimate_parasitics -placement
repair_clock_nets
puts "cts: [spread_clock_repeaters wire* 3] clock repeaters spread along their wires"
join_fences
clear_fences
legalize $displacement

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

# clock gates on the register tree
# the builder hangs the gates on a tree of their own from the port, so that a gated register and the
# free one beside it share no buffer, and the two trees, balanced at the slow corner, parted by about
# 160 ps at the fast corner (top-groute-23); an earlier version of this stage moved only the late
# gates, to earlier taps of either tree. Every gate now hangs on the register tree near it (see
# balance.tcl), aimed at the 95th percentile of the registers, and the gates' tree is removed.
set values [register_arrivals clk]
set gate_target [lindex $values [expr {int(0.95 * [llength $values])}]]
puts "cts: [hang_gates_on_register_tree clk $gate_target 120.0 3] clock gates hung on the register tree"
puts "cts: [remove_unloaded_clock_buffers] unloaded clock buffers removed"
estimate_parasitics -placement
repair_clock_nets
puts "cts: [spread_clock_repeaters wire* 3] clock repeaters spread along their wires"
join_fences
clear_fences
legalize $displacement
estimate_parasitics -placement

# balance
# the built tree's registers spread from 554 to 884 ps (top-cts-10), the gated and the free
# branches apart, and hold repair ran out of buffers on the spread. Every early subtree is delayed
# towards the latest tile or the 95th percentile of the registers, whichever is later, in three
# rounds, each measured on the last. A pad buffer is counted as 28 ps: counted as 20 ps, the padded
# subtrees ended 20 to 45 ps past the target (top-cts-13).
proc balance_target {insertion} {
  set values [register_arrivals clk]
  set target [lindex $values [expr {int(0.95 * [llength $values])}]]
  for {set c 0} {$c < 8} {incr c} {
    set target [expr {max($target, [get_property [get_pins "g_column\\\[$c\\\].u_tile/clk"] arrival_max_rise] + $insertion)}]
  }
  return $target
}
set balance_insertion $insertion
set balance_count 0
arrival_line "cts: before balance"
# gates whose registers come after the target move to earlier taps first (see balance.tcl), in two
# rounds, each measured on the last
foreach round {1 2} {
  set target [balance_target $insertion]
  puts [format "cts: late gates round %d, target %.1f ps, %d gates moved" $round $target \
    [rehang_late_gates clk $target 200.0 28.0]]
  puts "cts: [remove_unloaded_clock_buffers] unloaded clock buffers removed"
  estimate_parasitics -placement
}
arrival_line "cts: late gates moved"
set target [balance_target $insertion]
puts [format "cts: balance target %.1f ps" $target]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach round {1 2 3} {
  set count [balance_clock clk $target 28.0 $pad_master clock_pad 10.0]
  global_connect
  estimate_parasitics -placement
  arrival_line "cts: balance round $round, $count buffers"
}
join_fences
clear_fences
legalize $displacement
estimate_parasitics -placement
read_sdc constraints/top/manor_tp.sdc
estimate_parasitics -placement
arrival_line "cts: balanced"

# far leaf sinks
# the tree's sink clustering hung flops of two channels, 124 um apart across a tile, on one leaf
# (top-cts-14: 98 clock nets with a sink over 60 um from their driver), and the routed leaf wire
# then cost 221 ps and made the worst hold miss (top-groute-14). Every register more than 40 um from
# its leaf buffer moves to the leaf of the nearest like arrival within 40 um, among the tree's leaf
# buffers that hang on the port through buffers alone; a gated leaf keeps its registers, and clock
# gates, the srams' own buffers and the balance chains stay as they are, since a first try that let
# them move took the tiles' pins 230 ps later.
proc leaf_taps {} {
  global block
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] isSequential] && [$sink isInputSignal]} {
        set leaf 1
      }
    }
    set port [buffered_root $inst]
    if {!$leaf || $port eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend taps $port [list $net $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $inst]
  }
  return $taps
}

proc rehang_far_sinks {limit} {
  set taps [leaf_taps]
  set moved 0
  set left 0
  dict for {port leaves} $taps {
    foreach tap $leaves {
      lassign $tap net x y arrival driver
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$inst eq $driver || ![$sink isInputSignal] || ![[$inst getMaster] isSequential] ||
            [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$inst getLocation] sink_x sink_y
        if {[ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]] <= $limit} {
          continue
        }
        set best [nearest_tap $leaves $sink_x $sink_y $arrival $limit]
        if {$best eq "" || [lindex $best 0] eq $net} {
          incr left
          continue
        }
        $sink disconnect
        $sink connect [lindex $best 0]
        incr moved
      }
    }
  }
  puts "cts: $moved registers moved to a leaf within $limit um, $left left where no leaf was near"
}
rehang_far_sinks 40.0
estimate_parasitics -placement
arrival_line "cts: rehung"

# the top's own scan chains stitched again in the order of the tree (see scan_order.tcl), before
# the repairs, so that the hold repair sees only the links between clock groups
source flow/common/scan.tcl
source flow/common/scan_order.tcl
set tile_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "manor_tile"} {
    set tile_bottom [[$inst getBBox] yMin]
  }
}
set band_middle [expr {([[$block getCoreArea] yMin] + $tile_bottom) / 2}]
foreach index {8 9} {
  restitch_by_tree $index $band_middle
}
puts "cts: [remove_dangling_buffers] buffers left without loads removed"
estimate_parasitics -placement

# the tree is held during the repairs: in top-cts-11 and 12 the setup repair swapped buffers of the
# tree to LVT (218 swaps, among them the delay buffers and chains ahead of some gated branches),
# which moved those branches up to 250 ps ahead of their neighbours and made the worst hold paths
set held [concat [clock_tree_cells clk] [clock_tree_cells hclk]]
puts "cts: [hold_cells $held 1] buffers and gates of the trees held"
# and kept where the balance measured them: on top-route-7, 406 of the tree's 3,014 buffers had been
# moved by the later legalisations, 22 of them pads by 19 to 27 um, whose routed wires made the
# registers behind them late (top-signoff-3); a firm cell stays where it is in every later legalisation
foreach name $held {
  [$block findInst $name] setPlacementStatus FIRM
}

report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/manor_tp/reports/cts_hold_before.txt

# setup, then hold at both corners
# hold buffers are held to 2% of the cells: with the gated registers late, repair spent 16,711
# buffers (top-cts-4) on the matrix inputs in the channels and the legaliser then ran for long
# setup repair works on the worst endpoint only and skips the last-gasp sizing, since the worst
# paths (the tiles' reset from one merged register, the merge nodes) need the rtl or synthesis: on a
# fifth of the endpoints it ran 22 minutes, moved the worst slack from -1,315 to -933 ps, and
# -max_iterations did not bound it
repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
# the repair stops with RSZ-0060 at the buffer limit, which leaves the buffers it has placed
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
  puts "hold repair stopped: $message"
}
join_fences
clear_fences
legalize $displacement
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
