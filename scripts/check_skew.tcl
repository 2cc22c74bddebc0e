# each tile's registers are reached through the top's tree, so one flat session gives the
# top's latency to the tile pin plus the tile's own latency, with the slew that the top really delivers
set check skew
source scripts/flat_load.tcl

set limit 100.0
set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set earliest ""
  set latest ""
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail $check "no arrival at [get_full_name $pin] ($mode $corner)"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    incr count
  }
  if {$count == 0} {
    fail $check "no register on $clock_name ($mode $corner)"
  }
  set spread [expr {$latest - $earliest}]
  set verdict PASS
  if {$spread > $limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s skew: %s %s %s %.1f ps over %d registers (%.1f at %s, %.1f at %s), limit %.0f ps" \
    $verdict $mode $corner $clock_name $spread $count $earliest $earliest_pin $latest $latest_pin $limit]
}
exit $failed
