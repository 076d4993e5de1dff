# Eight chains, each within one clock tree: chain 0 on clk_fe, chain 1 on clk_ro, and
# chains 2 to 7 on clk_core, one stripe of the die each. Run after a first global placement.
set sync_first_stages {*stage1*}
set asynchronous_ports {rst_*}
set band [dbu 20]

proc chain_order {flops} {
  set order [falling_first [loop_order $flops $::band]]
  end_away_from $order $::sync_first_stages $::asynchronous_ports
}

set fe_flops [registers_of_clock clk_fe]
set ro_flops [registers_of_clock clk_ro]
set core_flops [registers_of_clock clk_core]

# every scan flop on exactly one of the three trees
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_count
  }
}
set chained [llength [lsort -unique [concat $fe_flops $ro_flops $core_flops]]]
set listed [expr {[llength $fe_flops] + [llength $ro_flops] + [llength $core_flops]}]
if {$chained != $scan_count || $listed != $scan_count} {
  error "scan: $scan_count scan flops, $chained on the functional trees, $listed listed"
}

stitch_chain scan_in\[0\] scan_out\[0\] [chain_order $fe_flops]
stitch_chain scan_in\[1\] scan_out\[1\] [chain_order $ro_flops]

# core stripes from west to east, in the order of their scan inputs along the south edge
set core_chains {2 3 4 5 6 7}
set pin_x {}
foreach chain $core_chains {
  set box [[lindex [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  lappend pin_x [list $chain [$box xMin]]
}
set core_chains [lmap entry [lsort -integer -index 1 $pin_x] {lindex $entry 0}]

set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [flop_location $inst] 0] $inst}]]
set by_x [lmap entry $by_x {lindex $entry 1}]
set stripe [expr {int(ceil([llength $by_x] / double([llength $core_chains])))}]
foreach chain $core_chains {
  stitch_chain scan_in\[$chain\] scan_out\[$chain\] [chain_order [lrange $by_x 0 [expr {$stripe - 1}]]]
  set by_x [lrange $by_x $stripe end]
}
