set def_file $::env(DEF)
set chains_file $::env(CHAINS_OUT)
set chain_clocks {clk_fe clk_ro clk_core clk_core clk_core clk_core clk_core clk_core}

set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]}]
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
source [file join [file dirname [info script]] scan_chains.tcl]

set chains [trace_chains [llength $chain_clocks]]
set broken 0
dict for {chain entry} $chains {
  lassign $entry members inverted faults
  if {[llength $faults]} {
    puts "chain $chain: [join $faults {, }]"
    incr broken
  }
}
write_chains $chains_file $chains $chain_clocks
exit [expr {$broken ? 1 : 0}]
