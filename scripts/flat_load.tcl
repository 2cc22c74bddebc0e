proc fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/manor_tp/layout/final.v]
set block_netlist [setting FLAT_BLOCK_NETLIST build/signoff/manor_tile/layout/final.v]
set top_parasitics [setting FLAT_TOP_PARASITICS build/signoff/manor_tp/parasitics]/$corner.spef
set block_parasitics [setting FLAT_BLOCK_PARASITICS build/signoff/manor_tile/parasitics]/$corner.spef
set sdc [setting FLAT_SDC constraints/top/manor_tp.sdc]

foreach path [list $top_netlist $block_netlist $top_parasitics $block_parasitics $sdc] {
  if {![file readable $path]} {
    fail $check "$path is missing ($mode $corner)"
  }
}

# kit liberty of the corner in every flavour, and the srams' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $block_netlist
read_verilog $top_netlist
link_design manor_tp

set blocks [get_cells -hierarchical -filter "ref_name == manor_tile"]
if {[llength $blocks] == 0} {
  fail $check "$top_netlist holds no manor_tile"
}
read_spef $top_parasitics
foreach block $blocks {
  read_spef -path [get_full_name $block] $block_parasitics
}

set ::env(SIGNOFF_MODE) $mode
# the clocks are propagated before the port budgets are set: the SDC sets them against the mean
# clock arrival only once the tree counts as built, and without this the flat check of top-signoff-2
# timed the matrix inputs against the ideal edge (hold -888.0 ps at SS into column 3's region)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
