# a buffer that the repair put inside a fence, on a net of one of the fence's members, joins it
# before the fences are cleared: moved out, the 2,210 hold buffers on the matrix inputs found no
# room in the band (DPL-0036 in top-cts-7)
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set boxes [$region getBoundaries]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {![inside $x $y $boxes]} {
        continue
      }
      set member_neighbour 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_group [[$other getInst] getGroup]
          if {$other_group ne "NULL" && [$other_group getRegion] eq $region} {
            set member_neighbour 1
          }
        }
      }
      if {$member_neighbour} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "fences: $joined repair cells joined the fence they stand in"
}

# legalisation, with a wider search when the fences beside the srams are too full for the first
# (DPL-0036 on 160 hold buffers in top-cts-8)
proc legalize {displacement} {
  if {[catch {detailed_placement -max_displacement $displacement} message]} {
    puts "legalize: $message, again with a wider search"
    detailed_placement -max_displacement {400 200}
  }
}
