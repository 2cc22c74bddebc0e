set cells {}
set clock_gates {}

foreach file $::env(SCAN_LIBERTY) {
  yosys read_liberty -ignore_miss_func $file
  set in [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  foreach {- name type} [regexp -all -inline {cell \((\w+)\) \{[^{}]*clock_gating_integrated_cell : (\w+);} $text] {
    if {$type ne "latch_posedge_precontrol"} {
      error "$name is a $type clock gate, which has no model"
    }
    lappend clock_gates $name
  }
  foreach {- name} [regexp -all -inline {cell \((\w+)\)} $text] {
    if {$name ni $clock_gates} {
      lappend cells $name
    }
  }
}
yosys design -save liberty

# read_liberty builds each function from single gates, which doubles verilator's time on these netlists,
# so abc remaps them and each cell is proven equal to its liberty function
yosys abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
yosys opt_clean -purge
yosys design -save mapped

foreach name $cells {
  yosys log "proving $name"
  yosys design -reset
  yosys design -copy-from liberty -as gold $name
  yosys design -copy-from mapped -as gate $name
  yosys async2sync
  yosys equiv_make gold gate equiv
  yosys equiv_simple -seq 2
  yosys equiv_induct
  yosys equiv_status -assert
}

yosys design -load mapped
yosys write_verilog -noattr $::env(SCAN_CELLS)
set out [open $::env(SCAN_CELLS) a]

# the integrated clock gates have a statetable, which read_liberty skips
foreach name $clock_gates {
  puts $out "module $name (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}

# well taps, fillers and decaps
foreach file $::env(SCAN_LEF) {
  set in [open $file]
  set text [read $in]
  close $in
  foreach {- name} [regexp -all -inline {MACRO (\w+)\s+CLASS CORE (?:WELLTAP|SPACER) ;} $text] {
    puts $out "module $name;\nendmodule"
  }
}

close $out
