# clock tree balance by delay at the inputs of early subtrees
# each node of a built tree (a buffer or a clock gate) whose latest sink is earlier than the target
# gets a chain of small buffers at its input, worked from the root down, so that no sink is pushed
# past the target; a tile counts at its pin's arrival plus its own insertion delay
# callers set ::block, ::balance_insertion (ps) and ::balance_count
proc clock_children {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set out [$inst findITerm GCLK]
  } else {
    set out [$inst findITerm Y]
  }
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  set children {}
  foreach term [[$out getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend children $term
    }
  }
  return $children
}

proc clock_sink_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set name [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$name in {clk rclk wclk} ? "macro" : ""}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$name eq "CLK" ? "node" : ""}]
  }
  if {[$master isSequential]} {
    return [expr {$name eq "CLK" ? "register" : ""}]
  }
  if {[string match BUF* [$master getName]] && $name eq "A"} {
    return "node"
  }
  return ""
}

proc sink_arrival {term} {
  global balance_insertion
  set inst [$term getInst]
  set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] getName] eq "manor_tile"} {
    set arrival [expr {$arrival + $balance_insertion}]
  }
  return $arrival
}

# latest sink below each node, by the input term's id
# the registers' own arrivals are kept too, since an edit drops the parasitics of the nets it
# touches, and arrivals read after it lack their wires: read so, registers of a leaf seemed 400 ps
# early and took a chain of ten pads, to 200 ps past the target (top-cts-23, first try)
proc subtree_latest {term} {
  global latest_below arrival_before
  set kind [clock_sink_kind $term]
  if {$kind eq "register" || $kind eq "macro"} {
    set arrival [sink_arrival $term]
    dict set arrival_before [$term getId] $arrival
    return $arrival
  }
  if {$kind ne "node"} {
    return ""
  }
  set latest ""
  foreach child [clock_children [$term getInst]] {
    set value [subtree_latest $child]
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  dict set latest_below [$term getId] $latest
  return $latest
}

# where a net's driver stands: its cell, or the port's pin
proc net_driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc pad_chain {term count master tag} {
  global block balance_count
  set net [$term getNet]
  lassign [[$term getInst] getLocation] x y
  set previous $net
  for {set i 0} {$i < $count} {incr i} {
    set name ${tag}_$balance_count
    incr balance_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    set previous $out
  }
  $term disconnect
  $term connect $previous
}

proc pad_subtree {term target added step master tag minimum} {
  global latest_below padded
  if {[clock_sink_kind $term] ne "node"} {
    return
  }
  set latest [dict get $latest_below [$term getId]]
  if {$latest eq ""} {
    return
  }
  set early [expr {$target - $latest - $added}]
  if {$early > $minimum} {
    set count [expr {int($early / $step)}]
    if {$count > 0} {
      pad_chain $term $count $master $tag
      set added [expr {$added + $count * $step}]
      incr padded $count
    }
  }
  set children [clock_children [$term getInst]]
  pad_registers [$term getInst] $children $target $added $step $tag $minimum
  foreach child $children {
    pad_subtree $child $target $added $step $master $tag $minimum
  }
}

# early registers beside a later subtree
# a node that drives registers and a later subtree (a clock gate hung on a leaf) cannot be padded
# as a whole, and its registers stayed 330 ps ahead of the gated ones beside them in a first trial
# of the gates on the register tree; they hang instead on a chain of buffers from the node's output,
# each at the buffer that makes up its own earliness
# Only registers more than two steps ahead of a later subtree on the same net are moved: with every
# register a step ahead of its leaf's latest moved, a trial put 9,050 buffers into one round and
# took the median 110 ps past the target. A buffer of the chain drives registers and is counted at
# 40 ps rather than the step, and a chain has at most eight in one round.
proc pad_registers {inst children target added step tag minimum} {
  global block balance_count padded latest_below arrival_before
  set later ""
  foreach child $children {
    if {[clock_sink_kind $child] eq "node" && [dict exists $latest_below [$child getId]]} {
      set value [dict get $latest_below [$child getId]]
      if {$value ne "" && ($later eq "" || $value > $later)} {
        set later $value
      }
    }
  }
  if {$later eq ""} {
    return
  }
  set early {}
  set longest 0
  foreach child $children {
    if {[clock_sink_kind $child] ne "register"} {
      continue
    }
    set arrival [dict get $arrival_before [$child getId]]
    set lead [expr {$target - $added - $arrival}]
    set count [expr {min(int($lead / 40.0), 8)}]
    if {$lead > max($minimum, 2 * $step) && $count > 0} {
      lappend early [list $child $count]
      set longest [expr {max($longest, $count)}]
    }
  }
  if {$longest == 0} {
    return
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set previous [[$inst findITerm GCLK] getNet]
  } else {
    set previous [[$inst findITerm Y] getNet]
  }
  # BUFx4 rather than the BUFx2 of the subtree pads, as each drives registers as well
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  lassign [$inst getLocation] x y
  set chain {}
  for {set i 0} {$i < $longest} {incr i} {
    set name ${tag}_$balance_count
    incr balance_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    lappend chain $out
    set previous $out
  }
  foreach entry $early {
    lassign $entry child count
    $child disconnect
    $child connect [lindex $chain [expr {$count - 1}]]
  }
  incr padded $longest
}

proc balance_clock {port target step master tag minimum} {
  global block latest_below padded arrival_before
  set latest_below [dict create]
  set arrival_before [dict create]
  set padded 0
  set roots {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend roots $term
    }
  }
  foreach term $roots {
    subtree_latest $term
  }
  foreach term $roots {
    pad_subtree $term $target 0.0 $step $master $tag $minimum
  }
  return $padded
}

proc register_arrivals {port} {
  global block
  set values {}
  set stack {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term isInputSignal]} { lappend stack $term }
  }
  while {[llength $stack]} {
    set term [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set kind [clock_sink_kind $term]
    if {$kind eq "register"} {
      lappend values [sink_arrival $term]
    } elseif {$kind eq "node"} {
      lappend stack {*}[clock_children [$term getInst]]
    }
  }
  return [lsort -real $values]
}

# every buffer and clock gate of a port's tree
# holds the named cells dont-touch (held 1) or frees them (held 0) through the layout itself: the
# names are the layout's own, and a list of them given to get_cells has its escaped brackets escaped
# again and misses those cells (STA-0349). A name that the layout does not hold is an error.
# Returns the count.
proc hold_cells {names held} {
  set block [ord::get_db_block]
  set missing {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    $inst setDoNotTouch $held
  }
  if {[llength $missing]} {
    error "hold_cells: [llength $missing] of [llength $names] cells are not in the layout, [lindex $missing 0] first"
  }
  return [llength $names]
}

proc clock_tree_cells {port} {
  global block
  set cells {}
  set stack {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term isInputSignal]} { lappend stack $term }
  }
  while {[llength $stack]} {
    set term [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[clock_sink_kind $term] eq "node"} {
      lappend cells [[$term getInst] getName]
      lappend stack {*}[clock_children [$term getInst]]
    }
  }
  return $cells
}

# clock repeaters along their wires
# repair_clock_nets placed a repeater at its driver, which then drove a leaf 120 um away
# (u_time's leaf in top-signoff-3); each repeater moves to the middle between its driver and the
# centre of its loads, in rounds, so that a string of them spreads along its wire
proc spread_clock_repeaters {pattern rounds} {
  global block
  set moved 0
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver_location $input]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal]} {
          lassign [[$sink getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$driver eq "" || $count == 0} {
        continue
      }
      lassign $driver driver_x driver_y
      set x [expr {int(($driver_x + $sum_x / $count) / 2)}]
      set y [expr {int(($driver_y + $sum_y / $count) / 2)}]
      if {$round == 0} {
        incr moved
      }
      $inst setLocation $x $y
    }
  }
  return $moved
}

# the tile's insertion delay (ps): the max_clock_tree_path of its slow view's clk pin
proc tile_insertion {} {
  set view [open $::env(TOP_TILE_VIEWS)/manor_tile_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "the tile's slow view gives clk no max_clock_tree_path"
  }
  return $insertion
}

# the registers' arrivals on clk by percentile, and the tiles' pins
proc arrival_line {tag} {
  set values [register_arrivals clk]
  set count [llength $values]
  set line "$tag, $count registers on clk at"
  foreach percent {0 5 10 50 90 95 100} {
    append line [format " %.0f" [lindex $values [expr {min($count - 1, int($percent * $count / 100))}]]]
  }
  puts "$line ps (0, 5, 10, 50, 90, 95 and 100 %)"
  set line "$tag, tiles at"
  for {set c 0} {$c < 8} {incr c} {
    append line [format " %.0f" [get_property [get_pins "g_column\\\[$c\\\].u_tile/clk"] arrival_max_rise]]
  }
  puts "$line ps"
}

# one round of balance on the parasitics loaded: every early subtree of clk is padded towards the
# later of the registers' 95th percentile and the latest tile's flops (its pin plus the tile's
# insertion); the tree, pads included, stays held. Returns the number of pads.
proc balance_to_percentile {tag pad_name} {
  global balance_insertion balance_count
  set balance_insertion [tile_insertion]
  set balance_count 0
  set values [register_arrivals clk]
  set target [lindex $values [expr {int(0.95 * [llength $values])}]]
  for {set c 0} {$c < 8} {incr c} {
    set tile [expr {[get_property [get_pins "g_column\\\[$c\\\].u_tile/clk"] arrival_max_rise] + $balance_insertion}]
    set target [expr {max($target, $tile)}]
  }
  hold_cells [clock_tree_cells clk] 0
  set pads [balance_clock clk $target 28.0 [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $pad_name 10.0]
  hold_cells [clock_tree_cells clk] 1
  puts [format "%s: balance target %.1f ps, %d pad buffers" $tag $target $pads]
  return $pads
}

# clock gates on the register tree
# the tree builder hangs the clock gates on a tree of their own from the port, apart from the
# register tree, so that a gated register and the free register beside it share no buffer. The
# gates' tree is cell-heavy (buffers, gates and pads) and the register tree wire-heavy (nets of
# 80 to 200 um), and balanced at the slow corner the gated registers arrived about 160 ps before
# their free neighbours at the fast corner (top-groute-23: 445 against 609 ps in one merge node),
# which made three quarters of the hold misses. Each gate is hung instead on the register tree
# near it, at the buffer whose output is as early as the gate's subtree is long, so that the two
# part only a few cells before their registers; the gates' own tree, then unloaded, is removed.

# the registers (not gates) at or below a clock term, through buffers alone
proc registers_below {term} {
  set kind [clock_sink_kind $term]
  if {$kind eq "register"} {
    return [list $term]
  }
  set inst [$term getInst]
  if {$kind ne "node" || [string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach child [clock_children $inst] {
    lappend found {*}[registers_below $child]
  }
  return $found
}

proc term_arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

# buffers of the register tree: every buffer of port's tree with a register below it through
# buffers alone, with its output net, place and output arrival
proc register_tree_taps {port} {
  global block
  set taps {}
  set stack {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term isInputSignal]} { lappend stack $term }
  }
  while {[llength $stack]} {
    set term [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[clock_sink_kind $term] ne "node"} {
      continue
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # a pad (BUFx2) is no tap: in a first trial eight gates on one pad's net slewed at 503 ps
    if {[llength [registers_below $term]] > 0 && [string match BUFx24* [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      lassign [$inst getLocation] x y
      lappend taps [list [$out getNet] $x $y [term_arrival $out] [$inst getName]]
    }
    lappend stack {*}[clock_children $inst]
  }
  return $taps
}

# removes clock buffers that drive nothing, until none is left
proc remove_unloaded_clock_buffers {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# hangs every gate of port's tree on the register tree within reach um, each behind a buffer of its own
# at the tap, so that the tap's net carries one small input rather than the wire to the gate, and at
# most per_tap gates on one tap; target is the arrival (ps) aimed at for the gate's registers.
# Returns the number of gates moved.
proc hang_gates_on_register_tree {port target reach per_tap} {
  global block
  set taps [register_tree_taps $port]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set used [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_input [$inst findITerm CLK]
    if {[$clock_input getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach child [clock_children $inst] {
      lappend registers {*}[registers_below $child]
    }
    if {[llength $registers] == 0} {
      continue
    }
    set total 0.0
    foreach term $registers {
      set total [expr {$total + [term_arrival $term]}]
    }
    set length [expr {$total / [llength $registers] - [term_arrival $clock_input]}]
    # the gate's own buffer (about 35 ps at the slow corner) and its wire, about 0.4 ps/um
    lassign [$inst getLocation] gate_x gate_y
    set goal [expr {$target - $length - 35.0}]
    set best ""
    set best_cost 0
    foreach tap $taps {
      lassign $tap net x y arrival
      if {[dict exists $used [$net getId]] && [dict get $used [$net getId]] >= $per_tap} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > $reach} {
        continue
      }
      # early and late cost alike: with a late tap weighed three times, gates near the port took the
      # port's own buffer, 500 ps early, and the balance then padded them by 18 buffers
      set cost [expr {abs($goal - $arrival - 0.4 * $distance) + 0.2 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts "gates: [$inst getName] has no register tree buffer within $reach um"
      continue
    }
    lassign $best net x y arrival name
    dict incr used [$net getId]
    set buffer [odb::dbInst_create $block $master gate_tap_$moved]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set wire [odb::dbNet_create $block gate_tap_$moved]
    $wire setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    $clock_input disconnect
    $clock_input connect $wire
    incr moved
    puts [format "gates: %s (subtree %.1f ps, %d registers) on %s at %.1f ps" [$inst getName] $length \
      [llength $registers] $name $arrival]
  }
  return $moved
}

# late gated branches
# a gate hangs on the register tree by the length of its subtree as measured before the clock nets
# are buffered, the buffering lengthens a large subtree, and the balance pads early subtrees only;
# registers behind a gate, such as the hit registers that the matrix inputs reach, whose hold budget
# counts from the registers' mean, would then stay late. Each gate whose latest register is more than
# minimum ps past the target moves, with its tap buffer, to the register tree buffer within reach
# (um) of the gate whose output is as much earlier as the gate was late, counting 0.4 ps for each um
# that the tap buffer's wire to the gate grows. Returns the number of gates moved.
proc rehang_late_gates {port target reach minimum} {
  global block
  set taps [register_tree_taps $port]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # the gate's tap buffer, above the repeaters that the clock net repair may have put after it
    set feeder ""
    for {set level 0} {$level < 4 && $feeder eq ""} {incr level} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {[string match gate_tap_* [$driver getName]]} {
        set feeder $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$feeder eq ""} {
      continue
    }
    set latest ""
    foreach child [clock_children $inst] {
      foreach term [registers_below $child] {
        set arrival [term_arrival $term]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    if {$latest eq "" || $latest - $target <= $minimum} {
      continue
    }
    set late [expr {$latest - $target}]
    set input [$feeder findITerm A]
    set now [term_arrival $input]
    lassign [$inst getLocation] gate_x gate_y
    lassign [$feeder getLocation] feeder_x feeder_y
    set wire_now [ord::dbu_to_microns [expr {abs($feeder_x - $gate_x) + abs($feeder_y - $gate_y)}]]
    set best ""
    set best_cost 0
    foreach tap $taps {
      lassign $tap tap_net x y arrival
      set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > $reach} {
        continue
      }
      set change [expr {$arrival - $now + 0.4 * ($distance - $wire_now)}]
      set cost [expr {abs($change + $late) + 0.2 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $tap
        set best_cost $cost
        set best_change $change
      }
    }
    if {$best eq "" || [lindex $best 0] eq [$input getNet] || $best_change >= 0} {
      puts [format "gates: %s %.1f ps late, no earlier register tree buffer within %.0f um" [$inst getName] $late $reach]
      continue
    }
    lassign $best tap_net x y arrival name
    $input disconnect
    $input connect $tap_net
    $feeder setLocation $x $y
    incr moved
    puts [format "gates: %s %.1f ps late, moved from %.1f to %s at %.1f ps (%.1f ps expected)" [$inst getName] $late \
      $now $name $arrival $best_change]
  }
  return $moved
}
