# Detailed routing of an ECO on a routed partition, in a session of its own.
# The ECO stage writes its edited, filled database (ROUTE_IN) with the wires of the nets it
# changed dropped. On such a database the router can stop with DRT-1231 (a pin without access
# point) on a cell that the ECO did not touch. The stage's make rule then lists the pins that it
# named (ROUTE_PINS) and runs this script again from the same database: the wires of every net on
# those cells are dropped as well, and the router reroutes them along their global routes.
# The database goes to ROUTE_OUT only once routing, extraction and reports have ended.
source flow/common/setup.tcl
set in $::env(ROUTE_IN)
set out $::env(ROUTE_OUT)
set reports [file dirname $out]/reports
set stem [file rootname [file tail $out]]
read_db $in
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
file mkdir $reports
set block [ord::get_db_block]

# cells named by an earlier attempt
set dropped 0
if {[file exists $::env(ROUTE_PINS)]} {
  set handle [open $::env(ROUTE_PINS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no cell $name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getGuides]] == 0} {
        error "eco_route: net [$net getName] on $name has no global route"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
  }
}
puts "eco_route: wires of $dropped more nets dropped"

detailed_route -output_drc $reports/${stem}_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
write_db $out.part

# timing on extracted parasitics
# the kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $out].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $out].spef
}
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/${stem}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/${stem}_hold.txt

# electrical
# at the end of a routing session this report stopped once with 'invalid command name' on its own
# file name, after the database and SPEF were written; a fresh session on them found no violator,
# so a failure here is logged and does not fail the stage
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt} error]} {
  puts "eco_route: electrical report failed: $error"
}
file rename -force $out.part $out
