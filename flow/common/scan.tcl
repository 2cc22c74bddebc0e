# SDFH has QN only, like DFFHQN: with SE low it gives !D, so the swap keeps the function and
# each chain inverts at every stage
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops replaced"

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan: [$inst getName] ([$master getName]) stays out of the chains"
    }
  }
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set source $input
          }
        }
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# chains is a list of {clock count}; scan_in and scan_out bits are taken in that order.
# Each chain takes a horizontal band of its domain's flops, runs away from its ports along
# the lower half of the band and back along the upper half.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
    }
  }

  set index 0
  foreach chain $chains {
    lassign $chain clock count
    set flops [lsort -command compare_y [dict get $flops_by_clock $clock]]
    set band_size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
      set half [expr {[llength $members] / 2}]
      set lower [lrange $members 0 [expr {$half - 1}]]
      set upper [lrange $members $half end]

      set scan_in [$block findBTerm scan_in\[$index\]]
      set port_x [[$scan_in getBBox] xCenter]
      set band_x 0
      foreach flop $members {
        incr band_x [flop_x $flop]
      }
      set outward -increasing
      set inward -decreasing
      if {$port_x > $band_x / [llength $members]} {
        set outward -decreasing
        set inward -increasing
      }
      set order [concat [lsort $outward -command compare_x $lower] [lsort $inward -command compare_x $upper]]
      connect_scan_chain [usable_chain_end $order] $index
      puts "scan: chain $index on $clock, [llength $order] flops"
      incr index
    }
  }
}

proc compare_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

proc compare_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

# A chain must not end on the first stage of a synchroniser (stage1 in sync_2ff), and its last flop
# must not drive a port already: move the nearest usable flop to the end.
proc usable_chain_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $order $i]
    set net [[$flop findITerm QN] getNet]
    if {[string match *stage1* [$flop getName]]} {
      continue
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    return [concat [lreplace $order $i $i] [list $flop]]
  }
  error "scan: no flop can end the chain"
}

proc connect_scan_chain {flops index} {
  set block [ord::get_db_block]

  set scan_in [$block findBTerm scan_in\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan_out]
      $output connect $net
    }
  }

  # the RTL ties scan_out low; drop the tie once nothing else uses it
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach term [$tied getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
}
