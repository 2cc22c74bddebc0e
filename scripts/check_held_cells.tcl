# hold_cells of flow/top/balance.tcl on a layout whose names hold escaped brackets, as the tree's
# gates and gated-branch buffers do: every cell must come out held dont-touch, then free again, and
# a name that the layout does not hold must be an error
# HELD_CELLS_LAYOUT names the layout, HELD_CELLS_PROCS the file that defines hold_cells
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {INVBUF SEQ} release {220122.lib.gz 220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_$release
}
proc fail {message} {
  puts "FAIL held_cells: $message"
  exit 1
}
if {[catch {read_def $::env(HELD_CELLS_LAYOUT)} message]} {
  fail "cannot read $::env(HELD_CELLS_LAYOUT): $message"
}
source $::env(HELD_CELLS_PROCS)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
if {[llength $names] == 0} {
  fail "the layout holds no cells"
}
foreach held {1 0} {
  hold_cells $names $held
  set wrong {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] != $held} {
      lappend wrong [$inst getName]
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] of [llength $names] cells not [expr {$held ? {held} : {freed}}]: [join $wrong {, }]"
  }
}
if {![catch {hold_cells [list no_such_cell] 1}]} {
  fail "a name that the layout does not hold was taken"
}
puts "PASS held_cells: [llength $names] cells held and freed by their layout names, an unknown name refused"
