source $::env(FLOW_DIR)/setup.tcl

load_stage 3_place {ss ff}
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

set schedule [read_clock_schedule $::env(FLOW_DIR)/clock_schedule.csv]
set clocks {clk_core clk_fe clk_ro}

# Each root mux stands beside its clock pin, so that the tree starts at the edge where
# its clock enters. Placement leaves it wherever its select and scan clock pull it, and
# the trunk from the pin then costs over a nanosecond. The muxes are kept as they are,
# since the scan constraints name their outputs.
set root_muxes {clk_core u_core_clock_mux.u_mux clk_fe u_fe_clock_mux.u_mux clk_ro u_ro_clock_mux.u_mux}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {clock mux} $root_muxes {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set inst [$block findInst [get_full_name [get_cells $mux]]]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  puts [format "clock mux of %s at %.1f %.1f um" $clock [microns $x] [microns $y]]
}
detailed_placement
set_dont_touch [get_cells [dict values $root_muxes]]

# clk_scan runs from the south edge to the three muxes, now at their own
# edges, and takes repeaters like any long signal net of the functional mode
estimate_parasitics -placement
repair_design
detailed_placement

# trees behind the root muxes, with the skew of each bounded
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_size 30 {*}$tree_options
set_propagated_clock [all_clocks]

# The builder also puts a buffer between each clock pin and its mux, which stands beside
# the pin and needs none. It costs 0.2 ns of insertion delay, and the repair refuses to
# take it out beside a held mux, so the mux input is moved back onto the pin's net here.
unset_dont_touch [get_cells [dict values $root_muxes]]
foreach clock $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    set buffered_net [[$inst findITerm X] getNet]
    foreach sink [$buffered_net getITerms] {
      if {[$sink getInst] ne $inst} {
        $sink disconnect
        $sink connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered_net
    puts "clock pin buffer of $clock taken out"
  }
}
set_dont_touch [get_cells [dict values $root_muxes]]
estimate_parasitics -placement
report_clocks "as built"

# added delay cells keep the clock type of their nets, and are kept from repair once all are in
proc delay_clock {cell args} {
  set inst [insert_buffer -buffer_cell $cell {*}$args]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  [[$db_inst findITerm X] getNet] setSigType CLOCK
  lappend ::delay_insts $inst
  return $inst
}

# Delay cells go in one at a time, each the one whose figure leaves the smallest error at
# the probe pin. A cell that leaves a larger error than before, or that overshoots by more
# than the tolerance, is taken out again, since delay can only be added. Each figure is
# corrected by what the cell really added. The loads are found anew for each cell, so
# that a root chain grows from the mux.
proc delay_to {target probe clock cells loads_command name} {
  upvar $cells figures
  for {set round 0} {$round < 12} {incr round} {
    set before [clock_arrival $probe $clock]
    set missing [expr {$target - $before}]
    set choice ""
    set best [expr {abs($missing)}]
    dict for {cell delay} $figures {
      if {$delay <= $missing + $::delay_tolerance && abs($missing - $delay) < $best} {
        set choice $cell
        set best [expr {abs($missing - $delay)}]
      }
    }
    if {$choice eq ""} {
      break
    }
    set inst [delay_clock $choice -load_pins [eval $loads_command] -buffer_name $name -net_name $name]
    set added [expr {[clock_arrival $probe $clock] - $before}]
    dict set figures $choice $added
    if {abs($missing - $added) >= abs($missing) || $missing - $added < -$::delay_tolerance} {
      set ::delay_insts [lrange $::delay_insts 0 end-1]
      remove_buffers $inst
    }
  }
  expr {[clock_arrival $probe $clock] - $target}
}

# Delay at the root of each tree brings the mean of its registers to the plan. Every
# sink of the tree gains the same, so one register stands for all while the cells go in.
set register_latency 3.45
set delay_tolerance 0.06
set root_cells [dict create \
  sky130_fd_sc_hd__clkbuf_2 0.25 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 \
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90]
set delay_insts {}
foreach {clock mux} $root_muxes {
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  set probe [lindex [register_pins $clock] 0]
  set offset [expr {$mean - [clock_arrival $probe $clock]}]
  set error [delay_to [expr {$register_latency - $offset}] $probe $clock root_cells \
    [list get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]] -filter "direction == input"] ${clock}_root_delay]
  puts [format "%s: register mean %.3f ns as built, %+.3f ns from %.2f ns with the root delay" $clock $mean $error $register_latency]
}

# each memory clock pin goes to the mean of its registers plus its planned offset
set pin_cells [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.18 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.30 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.40 \
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.60]
foreach clock $clocks {
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  foreach pin [memory_clock_pins $clock] {
    delay_to [expr {$mean + [planned_offset $pin]}] $pin $clock pin_cells [list list $pin] clock_delay
  }
}
puts "clock tree: [llength $delay_insts] delay cells"
set_dont_touch $delay_insts
report_clocks "with root delays and the schedule"

# Scan chains were stitched by location before the trees stood, so neighbours in a chain
# hung on different leaves and their shift paths at ff took most of the hold cells. Each
# chain is put in leaf order now, and its new long links get repeaters.
restitch_by_leaf $scan_chain_count [dbu 20] {*stage1*} {rst_*}
estimate_parasitics -placement
repair_design

# timing behind the tree, with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair first, then hold at both corners. The repair leaves the tree as it stands,
# since the schedule rests on it.
repair_timing -setup -skip_last_gasp
# The hold margin is the first percentile of what hold slack at ff lost from the tree
# estimate to the routed parasitics over all register endpoints, 0.08 ns on the first
# build of the 55% outline.
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clocks "after repair"
foreach corner {ss ff} {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# hold cells are those the repair names, and delay cells off the clock tree
proc hold_buffer_area {} {
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set output [$inst getFirstOutput]
    set on_clock [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[string match hold* [$inst getName]] || ([regexp {__dly(gate|metal)} [$master getName]] && !$on_clock)} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  format "hold cells: %d, %.0f um2, %.2f %% of %.0f um2 of standard cells" $count $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area
}
puts [hold_buffer_area]

report_stage 4_cts
with_output_to_variable clock_text {report_clocks "after repair"}
set channel [open $report_dir/4_cts.clock.rpt w]
puts $channel $clock_text
puts $channel [hold_buffer_area]
foreach corner {ss ff} {
  puts $channel [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $channel
save_stage 4_cts

# the paths on either side of the bank read clock offset
set bank_read_pins [get_pins -hierarchical {*u_bank*u_macro/addr1* *u_bank*u_macro/csb1}]
report_checks -path_delay max -to $bank_read_pins -group_path_count 8 -format end > $report_dir/4_cts.grant.rpt
report_checks -path_delay max -to $bank_read_pins -fields {fanout cap slew} -digits 3 >> $report_dir/4_cts.grant.rpt
report_checks -path_delay max -through [get_pins -hierarchical {*u_bank*u_macro/dout1*}] -group_path_count 8 \
  -format end > $report_dir/4_cts.bank_read.rpt
report_checks -path_delay max -through [get_pins -hierarchical {*u_bank*u_macro/dout1*}] -fields {fanout cap slew} \
  -digits 3 >> $report_dir/4_cts.bank_read.rpt
