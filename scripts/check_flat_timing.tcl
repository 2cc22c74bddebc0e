set check flat_timing
source scripts/flat_load.tcl

set setup [worst_slack -max]
set hold [worst_slack -min]

# an unconstrained design reports an infinite slack, which is no pass
foreach {kind slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail $check "no $kind path timed ($mode $corner)"
  }
}

set verdict PASS
if {$setup < 0 || $hold < 0} {
  set verdict FAIL
}
puts [format "%s flat_timing: %s %s setup %.1f ps, hold %.1f ps, %d copies of manor_tile" \
  $verdict $mode $corner $setup $hold [llength $blocks]]
if {$verdict eq "FAIL"} {
  exit 1
}
