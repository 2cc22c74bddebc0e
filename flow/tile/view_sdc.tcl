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
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# the port budgets are written against the register nearest the mean arrival of this layout
read_sdc constraints/tile/manor_tile.sdc
file mkdir $::env(VIEWS_DIR)
write_sdc -no_timestamp $::env(VIEWS_DIR)/manor_tile_$::env(SIGNOFF_MODE).sdc
