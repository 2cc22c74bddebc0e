# every cell outside its exclusive fence is put on a random row of the band's top 22 um, and every
# fence member outside its fence at a random point inside it, before each legalisation: the global
# placer and the repair leave cells in the fences beside the srams and over the macros, and the
# legaliser took over 30 minutes to search them out alone
proc inside {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc clear_fences {} {
  set block [ord::get_db_block]
  set row_height [ord::microns_to_dbu 0.27]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences [list $region [$region getBoundaries]]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {manor_tile fakeram_256x128}} {
      lappend macros $inst
      lappend fences [list "" [list [$inst getBBox]]]
    }
  }
  set band_top [[[lindex $macros 0] getBBox] yMin]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "manor_tile"} {
      set band_top [[$inst getBBox] yMin]
    }
  }

  set moved 0
  expr {srand(1)}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y

    # taps and row ends stay where the floorplan put them, in the fence that holds them
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      foreach fence $fences {
        lassign $fence region boxes
        if {$region ne "" && [inside $x $y $boxes] && [$inst getGroup] eq "NULL"} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
      continue
    }

    set own ""
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
      set own [[[$inst getGroup] getRegion] getName]
    }
    foreach fence $fences {
      lassign $fence region boxes
      set name [expr {$region eq "" ? "-" : [$region getName]}]
      set is_inside [inside $x $y $boxes]
      if {$is_inside && $name ne $own} {
        $inst setLocation $x [expr {$band_top - int((1 + 80 * rand()) * $row_height)}]
        incr moved
      } elseif {!$is_inside && $name eq $own} {
        set box [lindex $boxes 0]
        set width [expr {[$box xMax] - [$box xMin] - [[$inst getMaster] getWidth]}]
        set height [expr {[$box yMax] - [$box yMin] - $row_height}]
        $inst setLocation [expr {[$box xMin] + int($width * rand())}] [expr {[$box yMin] + int($height * rand())}]
        incr moved
      }
    }
  }
  puts "fences: $moved cells moved to their side of the fences"
}
