set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# liberty by corner, the releases the platform names; a view session loads its own corner alone
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
set corner_suffix [dict create slow SS typical TT fast FF]
define_corners {*}$corners
foreach corner $corners {
  foreach flavour $::env(ASAP7_USE_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_[dict get $corner_suffix $corner]_nldm_$release
    }
  }
}

set lef_suffix [dict create RVT R LVT L SLVT SL]
set cell_lefs {}
foreach flavour $::env(ASAP7_USE_VT) {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get $lef_suffix $flavour]_1x_220121a.lef
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
