# scan chains in the order of the clock tree
# The chains are stitched by location at global placement, before the tree exists, so a link often
# joins two registers on different leaves of the tree: on top-groute-25's database 3,641 scan inputs
# of the top missed hold at the fast corner (placement parasitics), most of them between gated
# leaves of one merge node, and the hold repair had to put a buffer on each; in the partition's
# tree stage of tile-cts-2, 4,059 endpoints missed hold before the repair, which then placed 3,893
# cells. Here each chain is stitched again once the tree is built: the flops are grouped by the
# clock net at their pin, the groups follow one another along the chain's path, and inside a group
# each flop is followed by the nearest one left. A link inside a group sees no clock skew; only a
# link between groups needs the hold repair. Used by the tree stages of both levels; band_middle
# splits the groups into a lower half walked left to right and an upper half walked back.
# Needs flow/common/scan.tcl (flop_x, flop_y, usable_chain_end).

# the scan input pin fed by a net, directly or through buffers, and the buffers on the way
proc scan_successor {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {([string match BUF* $master] || [string match HB* $master]) && [$net getSigType] ne "CLOCK"} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# the flops of a chain, from its scan input port to its scan output port
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set flop [scan_successor $net]
    if {$flop eq ""} {
      break
    }
    if {[dict exists $seen [$flop getName]]} {
      error "scan: chain $index loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# the net that drives a pin, through buffers back to the first net that is not a buffer's output
proc net_before_buffers {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]])} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc order_by_tree {flops band_middle} {
  # groups by the clock net at the flop's pin
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  # each group's centre, then the groups snaking in 10 um columns along the lower half of the band
  # and back along the upper half, as the chains were first stitched
  set lower {}
  set upper {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [flop_x $flop]}]
      set sum_y [expr {$sum_y + [flop_y $flop]}]
    }
    set n [llength $members]
    set entry [list [expr {int($sum_x / $n / $dbu / 10.0)}] [expr {$sum_y / $n}] $name]
    if {$sum_y / $n < $band_middle} {
      lappend lower $entry
    } else {
      lappend upper $entry
    }
  }
  set group_order {}
  foreach {entries direction} [list $lower -increasing $upper -decreasing] {
    set entries [lsort -integer $direction -index 0 $entries]
    set start 0
    set up 1
    while {$start < [llength $entries]} {
      set column [lindex $entries $start 0]
      set end $start
      while {$end < [llength $entries] && [lindex $entries $end 0] == $column} {
        incr end
      }
      foreach entry [lsort -real [expr {$up ? "-increasing" : "-decreasing"}] -index 1 \
          [lrange $entries $start [expr {$end - 1}]]] {
        lappend group_order [lindex $entry 2]
      }
      set up [expr {!$up}]
      set start $end
    }
  }
  # inside a group, the nearest flop next, from the one nearest the last flop of the group before
  set order {}
  set last_x ""
  set last_y ""
  foreach name $group_order {
    set left [dict get $groups $name]
    while {[llength $left] > 0} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
          set flop [lindex $left $i]
          set distance [expr {abs([flop_x $flop] - $last_x) + abs([flop_y $flop] - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set last_x [flop_x $flop]
      set last_y [flop_y $flop]
    }
  }
  return [list $order [dict size $groups]]
}

# buffers left driving nothing once their scan input has moved, and their nets
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [string match HB* $master]) || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# length of a chain's links, in um, from pin to pin of each flop
proc chain_length {flops} {
  set total 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    incr total [expr {abs([flop_x $a] - [flop_x $b]) + abs([flop_y $a] - [flop_y $b])}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc restitch_by_tree {index band_middle} {
  set block [ord::get_db_block]
  set flops [trace_scan_chain $index]
  if {[llength $flops] == 0} {
    error "scan: chain $index has no flop"
  }
  set old_last [lindex $flops end]
  set start_net [[[lindex $flops 0] findITerm SI] getNet]
  set before [chain_length $flops]
  lassign [order_by_tree $flops $band_middle] order groups
  set order [usable_chain_end $order]
  if {[llength $order] != [llength $flops]} {
    error "scan: chain $index lost flops in the new order"
  }
  # the scan output: the first net after the old last flop that reaches the port through buffers
  set scan_out [$block findBTerm scan_out\[$index\]]
  set out_net [$scan_out getNet]
  set old_end [[$old_last findITerm QN] getNet]
  if {[net_before_buffers $out_net] ne $old_end} {
    error "scan: scan_out\[$index\] is not driven by the chain's last flop"
  }
  # every scan input on its new predecessor
  set net $start_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  # the port's path from the old last flop moves to the new one: the port itself if it hangs on the
  # old flop's net, else the first buffer of its path
  set new_last [lindex $order end]
  if {$new_last ne $old_last} {
    set new_end [[$new_last findITerm QN] getNet]
    if {$out_net eq $old_end} {
      $scan_out disconnect
      $scan_out connect $new_end
    } else {
      set first ""
      set walk $out_net
      while {$walk ne $old_end} {
        foreach term [$walk getITerms] {
          if {[$term isOutputSignal]} {
            set first [[$term getInst] findITerm A]
          }
        }
        set walk [$first getNet]
      }
      $first disconnect
      $first connect $new_end
    }
  }
  set after [trace_scan_chain $index]
  if {[llength $after] != [llength $flops] || [lindex $after end] ne $new_last} {
    error "scan: chain $index traced [llength $after] flops after the new order, against [llength $flops]"
  }
  puts [format "scan: chain %d stitched again by the tree, %d flops in %d clock groups, links %.0f um (%.0f um before)" \
    $index [llength $order] $groups [chain_length $order] $before]
}
