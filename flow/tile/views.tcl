source flow/common/setup.tcl
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the tree is built once no register hangs on the clock port's own net
set ::clock_tree_built 1
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isSequential]} {
    set ::clock_tree_built 0
  }
}
source $platform/setRC.tcl

# parasitics, then the constraints against them
# the kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
# The SPEF is read again after the SDC, whose set_load is otherwise timed wrongly.
file mkdir $::env(VIEWS_DIR)
set spef $::env(VIEWS_DIR)/manor_tile_$::env(VIEW_CORNER).spef
set routed [expr {[$clock_net getWire] ne "NULL"}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::timing_view 1
read_sdc constraints/tile/manor_tile.sdc
if {$routed} {
  read_spef $spef
}

# write_timing_model adds source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name manor_tile_$::env(VIEW_CORNER) -cell_name manor_tile \
  $::env(VIEWS_DIR)/manor_tile_$::env(VIEW_CORNER).lib
