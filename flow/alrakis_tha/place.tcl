source $::env(FLOW_DIR)/setup.tcl

# Balanced tree for the scan enable. The sinks are split at the median of their wider
# spread, four ways at each level, so that every sink sits behind the same number of
# buffers. Left to timing-driven placement and repair, the enable became a chain of
# 1,900 buffers in 54 levels, since it is constant in operation.
proc split_at_median {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# the buffer stands on the item nearest the centre of its loads, which is a legal place
proc enable_buffer {items level} {
  set block [ord::get_db_block]
  set x_mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set nearest [lindex [lsort -integer -index 2 [lmap item $items {
    list {*}[lrange $item 0 1] [expr {abs([lindex $item 0] - $x_mean) + abs([lindex $item 1] - $y_mean)}]
  }]] 0]
  lassign $nearest x y

  set count [incr ::scan_enable_count]
  set master [[ord::get_db] findMaster [lindex $::scan_enable_buffers $level]]
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_${level}_$count]
  [$buffer findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::scan_enable_nets [$net getName]
  lappend ::scan_enable_insts [$buffer getName]
  list $x $y [$buffer findITerm A]
}

proc enable_subtree {items level} {
  if {$level == 0} {
    return [enable_buffer $items 0]
  }
  set children {}
  foreach half [split_at_median $items] {
    foreach quarter [split_at_median $half] {
      lappend children [enable_subtree $quarter [expr {$level - 1}]]
    }
  }
  enable_buffer $children $level
}

# buffers that synthesis left on the enable go, and every load hangs on the new tree
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      lappend loads {*}[enable_loads $output]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc build_enable_tree {port leaf_size} {
  set root_net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [lmap iterm [enable_loads $root_net] {list {*}[flop_location [$iterm getInst]] $iterm}]
  set levels [expr {max(0, int(ceil(log(double([llength $sinks]) / $leaf_size) / log(4))))}]
  set ::scan_enable_count 0
  set ::scan_enable_nets {}
  set ::scan_enable_insts {}
  set root [enable_subtree $sinks $levels]
  [lindex $root 2] connect $root_net
  puts "scan enable: [llength $sinks] sinks behind [llength $::scan_enable_insts] buffers in [expr {$levels + 1}] levels"
}

load_stage 2_floorplan ss
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# first placement gives the flop locations for the chains
global_placement -density $place_density
source $::env(FLOW_DIR)/scan.tcl

# scan enable tree, kept from placement and repair; buffers by level from the leaves up
set scan_enable_buffers {
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_16
}
set scan_enable_leaf 20
build_enable_tree scan_en $scan_enable_leaf
set_dont_touch [get_nets $scan_enable_nets]
set_dont_touch [get_cells $scan_enable_insts]

# Timing weights on a fifth of the late nets, and cells swell for routes to at most 85% of
# a bin. At the default of 99% the resolver spilled into the write channel below bank 0
# and filled it to four times what routing can carry.
global_placement -incremental -density $place_density -timing_driven -routability_driven \
  -timing_driven_nets_percentage 20 -routability_max_density 0.85

# port buffers, then electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_buffer_tree scan_en

# the partial blockages of the floorplan serve global placement alone
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# setup repair with ideal clocks; it also takes back much of the buffering of the timing-driven placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Setup repair again on the wires of a global route, with a margin. Placement estimates
# price the detours round the memories too low, and the paths that cross the bank block
# lose up to a nanosecond to them, by an amount that varies from one route to the next.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place

# the database keeps no global routes
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
save_stage 3_place

# paths that the plan budgets by name
set bank_read_pins [get_pins -hierarchical {*u_bank*u_macro/addr1* *u_bank*u_macro/csb1}]
report_checks -path_delay max -to $bank_read_pins -group_path_count 8 -format end > $report_dir/3_place.grant.rpt
report_checks -path_delay max -to $bank_read_pins -fields {fanout cap slew} -digits 3 >> $report_dir/3_place.grant.rpt
report_checks -path_delay max -through [get_pins -hierarchical {*u_bank*u_macro/dout1*}] -group_path_count 8 \
  -format end > $report_dir/3_place.bank_read.rpt
report_checks -path_delay max -from [get_cells u_crossbar*] -to [get_cells u_lanes*] -group_path_count 8 \
  -format end > $report_dir/3_place.crossbar.rpt
report_checks -path_delay max -from [get_cells u_crossbar*] -to [get_cells u_lanes*] -fields {fanout cap slew} \
  -digits 3 >> $report_dir/3_place.crossbar.rpt

# routability estimate, after the database is saved so that it keeps no routes
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/3_place.global_route.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report_dir/3_place.global_route.rpt
