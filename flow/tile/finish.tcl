source flow/common/setup.tcl
read_db build/manor_tile/$::env(FINISH_FROM).odb

global_connect
check_placement
report_design_area
write_db build/manor_tile/final.odb
write_def build/manor_tile/final.def

# the netlist leaves out taps, fill and decaps, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/manor_tile/final.v
