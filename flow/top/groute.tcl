source flow/common/setup.tcl
source flow/top/macros.tcl
source flow/top/fences.tcl
source flow/top/join.tcl
source flow/top/balance.tcl
source flow/top/ports.tcl
read_db build/manor_tp/cts.odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
file mkdir build/manor_tp/reports

# global route and electrical repair, saved so that detailed routing can start again from here
# signals stay on M2 to M7 and leave M8 and M9 to the supply straps; a run that cannot clear
# its overflow stops here, before detailed routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# clock nets at the default width and spacing
# with overflow left after its passes, the global router takes the tree's spacing rule off two or
# three nets at a time and starts its passes again (GRT-0273), which ran for hours on 337 nets
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# buffers at the scan ports, placed before the global route rather than by the ECO stage, whose
# detailed route on the routed top stopped on DRT-1231 with them (top-eco-3, top-eco-6)
buffer_scan_ports
join_fences
clear_fences
legalize {60 100}

pin_access
global_route -congestion_iterations 50 -congestion_report_file build/manor_tp/reports/congestion.rpt -verbose

# clock balance, electrical, setup and hold repair with global route parasitics
# the tree stage judges the tree with the M5 estimate, and on top-groute-16 the registers read 39 ps
# later at the median and 148 ps later at the 90th percentile under the global route (-5 to +318 ps;
# nets of 80 to 165 um 25 to 60 ps each), so that hold read -74.3 ps after the tree and -289.8 ps
# here; the extracted layout then missed hold by -292.2 ps with no repair left but the ECO's, whose
# route did not finish (top-eco-2, top-eco-6). The tree is balanced again here, in two rounds on the
# global route, and slew, setup and hold are repaired on it, before any detailed routing.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
arrival_line "groute: routed"

# each edit of the layout stands between -start_incremental and -end_incremental, so that the
# global route follows it; the repairs themselves run outside, as the resizer keeps the route of the
# nets it changes. After the first estimate, every edit marks its nets' parasitics invalid, and the
# estimate from the global route leaves those marks, on which the next repair stops with EST-0104
# (top-groute-17 and top-groute-19); the placement estimate clears them, and the global route's
# is then made again
proc reroute_after {script} {
  global_route -start_incremental
  uplevel 1 $script
  join_fences
  clear_fences
  legalize {60 100}
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# two rounds: in one round on top-cts-18's tree the registers' median came to 939 ps against a
# target of 990 ps, since a subtree is padded by its latest sink
# the pad buffers are held FIRM only once legalized, since the detailed placer moves no FIRM cell and
# left 910 of them on top of the tree's own on top-groute-22
foreach round {1 2} {
  reroute_after {
    balance_to_percentile "groute: round $round" groute${round}_clock_pad
  }
  foreach name [concat [clock_tree_cells clk] [clock_tree_cells hclk]] {
    [$block findInst $name] setPlacementStatus FIRM
  }
  arrival_line "groute: balanced, round $round"
  report_worst_slack -max
  report_tns -min
  foreach corner {slow fast} {
    puts "groute: worst hold at the $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 1 -format summary
  }
}

# the slew repair legalises its own buffers, and on the tree of top-cts-24 that failed on 57 of
# them in column 0's trim SRAM fence (DPL-0036), which ended the stage; the buffers it has placed
# stay, and the stage's legalisation with its wider search follows
# the clock gates of both trees are freed while the repairs run, since a held gate's enable pin stops
# repair_design from buffering the enable's net (RSZ-3006) and keeps repair_timing off the enable
# paths, and held again after; the repairs leave clock nets and their drivers alone
set gates {}
foreach name [concat [clock_tree_cells clk] [clock_tree_cells hclk]] {
  if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
    lappend gates $name
  }
}
puts "groute: [hold_cells $gates 0] clock gates freed for the repairs"
if {[catch {repair_design} message]} {
  puts "groute: slew repair stopped: $message"
}
reroute_after {}
write_db build/manor_tp/groute_balanced.odb
# setup in the functional mode, since the flow's own mode times the scan enable into the fabric
# registers; the repair works on the worst 5% of the failing endpoints in a bounded number of passes.
# On top-groute-20 it took the worst slack from -424.2 to -246.3 ps in its first 50 iterations and to
# -232.6 ps by iteration 430, then ran some 1,700 more for no gain in the worst slack (about two
# hours), so that the hold repair never started; it stops at 200 iterations, since that run gained
# 14 ps on the worst slack from iteration 50 to 430
set ::env(SIGNOFF_MODE) func
read_sdc constraints/top/manor_tp.sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_passes 50 -max_iterations 200 -skip_last_gasp -verbose
hold_cells $gates 1
reroute_after {}
check_placement -verbose
# hold is repaired in a stage of its own (hold.tcl): the resizer's hold repair updates the global
# route's parasitics after every buffer, and on top-groute-22 it worked 17 endpoints a minute on
# 9,003, so that the stage could not end in a session

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
arrival_line "groute: repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > build/manor_tp/reports/groute_hold.txt

# antennas
# the kit states no antenna rules, so this finds nothing until it does
repair_antennas
check_antennas

write_db build/manor_tp/groute.odb
