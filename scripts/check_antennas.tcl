set def_file $::env(DEF)
set report_file $::env(REPORT)
set check_name antennas
source [file join [file dirname [info script]] results.tcl]

# The memory views are the build's copies, which carry the gate area of each input.
foreach lef [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  report routing 0 "the layout has no routed net"
  finish
}

set count [check_antennas -report_file $report_file]
if {![string is integer -strict $count]} {
  report result 0 "no count of violations from the check: '$count'"
} else {
  report violations [expr {$count == 0}] "$count nets over a ratio, listed in $report_file"
}
finish
