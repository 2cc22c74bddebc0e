# supply pins that global_connect leaves open
# global_connect skips every dont-touch cell, and the balance of the global-route stage holds the tree's
# buffers dont-touch as it makes its pads, so 1,242 pads of top-route-9's layout had their VDD and VSS
# on no net, and sign-off's drop analysis could not count their current. Each open pin named VDD or
# VSS goes on the net of that name, as the global connection rules of the power grid stage say.
proc connect_supplies {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$name ni {VDD VSS}} {
        error "supplies: [$inst getName]/$name is a supply pin of no known net"
      }
      # odb refuses to connect a pin of a dont-touch cell (ODB-0369), so the hold is lifted for it
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set net [$block findNet $name]
      $iterm connect $net
      if {[$net isSpecial]} {
        $iterm setSpecial
      }
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}
