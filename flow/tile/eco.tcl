source flow/common/setup.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db build/manor_tile/$from.odb
set ::clock_tree_built 1
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir build/manor_tile/reports
set block [ord::get_db_block]

# extracted parasitics
# the SPEF written after the database of the stage before is read rather than extracted here,
# because extraction rewrites the wires it measures and the router then finds them full of shorts
foreach corner $corners {
  read_spef -corner $corner build/manor_tile/$from.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -violators

# cells and pins before the repair
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set before_pins [$net getName] [lsort $pins]
}

# repair on extracted parasitics
# the margins cover the shift from the rerouted nets, which the repair sees only as estimates.
# On the first round's database the repair stopped while buffering a net of that round's repair,
# which the incremental global router had routed to one of its three pins (RSZ-0074), so a later
# round is kept to moves that leave every net as it is (ECO_MOVES)
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$::env(ECO_MOVES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# legalize the new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location status
  if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -instances [get_cells -hierarchical u_cluster/*] -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file build/manor_tile/reports/congestion_$to.rpt

# fill
# as in the route stage, fill goes in before detailed routing so that the router sees the decaps' M1
set fillers {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# detailed routing, extraction and reports run in sessions of their own (flow/common/eco_route.tcl)
write_db build/manor_tile/${to}_pre.odb
