source flow/common/setup.tcl
source flow/top/macros.tcl
read_db build/manor_tp/final.odb
set ::clock_tree_built 1
read_sdc constraints/top/manor_tp.sdc
foreach corner $corners {
  read_spef -corner $corner build/manor_tp/views/manor_tp.spef
}
file mkdir build/manor_tp/views

# one mode's constraints as the timer holds them after the tree, in a session of its own
# because a second read of an sdc with reference pins can crash the timer
write_sdc build/manor_tp/views/manor_tp_$::env(SIGNOFF_MODE).sdc

# one corner's liberty, alone in its session so that no other corner's clock-to-output leaks in
if {[info exists ::env(VIEW_CORNER)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name manor_tp_$::env(VIEW_CORNER) -cell_name manor_tp \
    build/manor_tp/views/manor_tp_$::env(VIEW_CORNER).lib
}
