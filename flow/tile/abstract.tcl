read_db $::env(LAYOUT)
file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/manor_tile.lef

# the netlist leaves out taps, fill and decaps, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/manor_tile.v
