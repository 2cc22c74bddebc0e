set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets
# utilization counts cells, taps and macros over the core, and may sit up to 3 points from its target
set tolerance 3.0
set targets [dict create \
  tile [dict create utilization 58.0 signal_layer M6 supply_layer M6 chains 4 \
    sides {left {in_valid in_hit* in_ready in_stall} bottom {out_* clk} right {time_now* cfg_* stat_* rst_n scan_* test_mode}}] \
  top [dict create utilization 52.0 signal_layer M7 supply_layer M9 chains 10 \
    sides {top {mx_*} bottom {cl_* clk rst_n {scan_in\[[0-7]\]} {scan_out\[[0-7]\]}} left {h* scan_* test_mode}}]]
set target [dict get $targets $level]
set orientations {R0 MY}
set channel_limit 10.0
set keep_out 0.5

set failures 0
proc report {passed name text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# layout
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$core_area <= 0} {
  report 0 utilization "the layout has no rows"
} else {
  set utilization [expr {100.0 * $used / $core_area}]
  set wanted [dict get $target utilization]
  report [expr {abs($utilization - $wanted) <= $tolerance}] utilization \
    [format "%.1f%% of a %.1f x %.1f um core, target %.0f%% within %.0f points" $utilization [microns [$core dx]] [microns [$core dy]] $wanted $tolerance]
}

# macros: orientation, keep-outs and channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set orientation [$inst getOrient]
    report [expr {$orientation in $orientations}] orientation "[$inst getName] is $orientation"
  }
}
if {$level eq "top"} {
  set counts [dict create manor_tile 0 fakeram_256x128 0 fakeregfile_128x64 0]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  report [expr {$counts eq [dict create manor_tile 8 fakeram_256x128 8 fakeregfile_128x64 2]}] macros "found $counts"
}

set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [ord::microns_to_dbu $keep_out]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr crowded
      if {$crowded <= 5} {
        puts "  [$inst getName] lies within $keep_out um of [$macro getName]"
      }
    }
  }
}
if {[llength $macros]} {
  report [expr {$crowded == 0}] keep_out "$crowded cells within $keep_out um of a macro"
}

# a channel is the gap from a macro to the nearest macro east of it that shares some of its height
foreach macro $macros {
  set box [$macro getBBox]
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box xMin] < [$box xMax]} {
      continue
    }
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set neighbour $other
    }
  }
  if {$nearest ne ""} {
    report [expr {$nearest <= $channel_limit}] channel [format "%.2f um from %s to %s" $nearest [$macro getName] [$neighbour getName]]
  }
}

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return left
      }
      if {[$box xMax] >= [$die xMax]} {
        return right
      }
      if {[$box yMin] <= [$die yMin]} {
        return bottom
      }
      if {[$box yMax] >= [$die yMax]} {
        return top
      }
    }
  }
  return none
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $wanted} {
    lappend misplaced "$name on $actual, not $wanted"
  }
}
report [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# each region's matrix pins lie above its own channel
if {$level eq "top" && [dict get $counts fakeram_256x128] == 8} {
  set trims {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend trims [list [[$inst getBBox] xMin] $inst]
    }
  }
  set trims [lmap pair [lsort -integer -index 0 $trims] {lindex $pair 1}]
  set strays 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^mx_(?:hit\[(\d+)\]|valid\[(\d+)\]|ack\[(\d+)\])$} [$bterm getName] -> bit valid ack]} {
      continue
    }
    set region [expr {$bit ne "" ? $bit / 40 : "$valid$ack"}]
    set x [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$x xMin] + [$x xMax]) / 2}]
    set west [[[lindex $trims $region] getBBox] xMax]
    set east [expr {$region < 7 ? [[[lindex $trims [expr {$region + 1}]] getBBox] xMin] : [$die xMax]}]
    if {$x < $west || $x > $east} {
      incr strays
    }
  }
  report [expr {$strays == 0}] region_pins "$strays matrix pins outside their region's column"
}

# routing layers in the layout
# a placed layout has pins and supply shapes only; routed signal wires are left to signoff's routing check
set signal_top [layer_number [dict get $target signal_layer]]
set supply_top [layer_number [dict get $target supply_layer]]
set high_signals 0
set high_supplies 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set number [[$wire getTechLayer] getRoutingLevel]
      if {$supply && $number > $supply_top} {
        incr high_supplies
      }
      if {!$supply && $number > $signal_top} {
        incr high_signals
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        incr high_signals
      }
    }
  }
}
report [expr {$high_signals == 0}] signal_layers "$high_signals signal shapes above [dict get $target signal_layer]"
report [expr {$high_supplies == 0}] supply_layers "$high_supplies supply shapes above [dict get $target supply_layer]"

# routing layers in the flow's settings
set settings 0
foreach script [glob -nocomplain flow/$level/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach line [regexp -all -inline -line {^\s*set_routing_layers .*$} $text] {
    foreach {- kind highest} [regexp -all -inline -- {-(signal|clock)\s+M\d+-(M\d+)} $line] {
      incr settings
      report [expr {[layer_number $highest] <= $signal_top}] flow_layers "$script routes $kind nets up to $highest"
    }
  }
}
report [expr {$settings > 0}] flow_layers "$settings routing layer settings in flow/$level"

# scan chains, traced from each scan_in through buffers, flops and tiles to its scan_out
# the next element of a chain is the nearest scan input behind a net, through buffers and inverters;
# repair can string dozens of buffers along a chain that crosses the strip
proc next_in_chain {net index depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $cell] && $pin eq "SI"} {
      return [list flop [$iterm getInst]]
    }
    if {$cell eq "manor_tile" && [string match {scan_in*} $pin]} {
      return [list tile $iterm]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_in_chain [$output getNet] $index [expr {$depth - 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set on_chain [dict create]
for {set index 0} {$index < [dict get $target chains]} {incr index} {
  set scan_in [$block findBTerm scan_in\[$index\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    report 0 scan "chain $index has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_in_chain $net $index 64] kind object
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        break
      }
      dict set on_chain [$object getName] $index
      incr flops
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "tile"} {
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
      set net [[[$object getInst] findITerm scan_out\[$bit\]] getNet]
    } else {
      set ended [expr {$kind eq "end"}]
      break
    }
  }
  report $ended scan "chain $index: $flops flops at this level, [expr {$ended ? "reaches" : "does not reach"}] scan_out\[$index\]"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
report [expr {$unchained == 0}] scan "$unchained scan flops on no chain"

if {$failures} {
  puts "check_floorplan: $level failed $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
