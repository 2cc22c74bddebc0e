source flow/common/setup.tcl
read_db $::env(LAYOUT)
set ::timing_view 1
read_sdc constraints/tile/manor_tile.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# write_timing_model adds source latency into the arcs
set_clock_latency -source 0 [all_clocks]
file mkdir build/manor_tile/views
write_timing_model -library_name manor_tile_$::env(VIEW_CORNER) -cell_name manor_tile \
  build/manor_tile/views/manor_tile_$::env(VIEW_CORNER).lib
