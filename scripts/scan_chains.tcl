proc fail {message} {
  puts "FAIL scan: $message"
  exit 1
}

foreach name {SCAN_LAYOUT SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(SCAN_LAYOUT)]} {
  fail "layout $::env(SCAN_LAYOUT) is missing"
}

# chains of a hardened block, passed through at its scan pins
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  if {![file readable $::env(SCAN_BLOCK_CHAINS)]} {
    fail "block chains $::env(SCAN_BLOCK_CHAINS) are missing"
  }
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)$} $line -> index length inversions]} {
      dict set block_chains $index [list $length $inversions]
    }
  }
  close $file
}

read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# from a net to the next scan input, through buffers and inverters; gives {kind term inversions}
proc next_scan_input {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
        }
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inversions]
      }
    }
  }
  return $found
}

set chains {}
set index 0
while {[set scan_in [$block findBTerm scan_in\[$index\]]] ne "NULL"} {
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] is not connected"
  }
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next [next_scan_input $net]
    if {[llength $next] != 1} {
      fail "chain $index reaches [llength $next] scan inputs after $length flops, from net [$net getName]"
    }
    lassign [lindex $next 0] kind term through
    incr inversions $through
    if {$kind eq "port"} {
      set end [$term getName]
      break
    }
    set inst [$term getInst]
    if {$kind eq "block"} {
      regexp {scan_in\[(\d+)\]} [[$term getMTerm] getName] -> part
      if {![dict exists $block_chains $part]} {
        fail "chain $index enters [$inst getName] at scan_in\[$part\], whose chain is not known"
      }
      lassign [dict get $block_chains $part] part_length part_inversions
      incr length $part_length
      incr inversions $part_inversions
      set output [$inst findITerm scan_out\[$part\]]
    } else {
      incr length
      incr inversions
      set output [$inst findITerm QN]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $index ends at the unconnected output of [$inst getName]"
    }
    if {$length > 1000000} {
      fail "chain $index loops"
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at $end"
  }
  lappend chains "chain $index length $length inversions $inversions"
  incr index
}
if {$index == 0} {
  fail "the layout has no scan_in port"
}

set file [open $::env(SCAN_CHAINS) w]
puts $file [join $chains \n]
close $file
puts [join $chains \n]
