# the way the tree's cells were held before hold_cells: a list of layout names passed to get_cells,
# which misses the names with escaped brackets (STA-0349); check_held_cells.tcl must fail on it
proc hold_cells {names held} {
  if {$held} {
    set_dont_touch [get_cells $names]
  } else {
    unset_dont_touch [get_cells $names]
  }
  return [llength $names]
}
