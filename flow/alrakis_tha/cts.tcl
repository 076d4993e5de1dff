source $::env(FLOW_DIR)/setup.tcl

load_stage 3_place {ss ff}
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# clock schedule: offset_ns,sinks,reason, with * as the only wildcard in sinks
set schedule {}
set channel [open $::env(FLOW_DIR)/clock_schedule.csv]
set header ""
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header [lmap field $fields {string trim $field}]
    continue
  }
  set pattern [string map {[ \\[ ] \\] ? \\?} [string trim [lindex $fields 1]]]
  lappend schedule [list [string trim [lindex $fields 0]] $pattern]
}
close $channel

# latency of the rising edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# register clock pins of a clock, without the clock gates and the memories
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc arrival_spread {pins clock} {
  set times [lsort -real [lmap pin $pins {clock_arrival $pin $clock}]]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

proc memory_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$name"]
      if {$pin ne "" && $clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc planned_offset {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  foreach entry $::schedule {
    if {[string match [lindex $entry 1] $name]} {
      return [lindex $entry 0]
    }
  }
  return 0.0
}

proc report_clocks {title} {
  puts "clock tree, $title"
  foreach clock $::clocks {
    lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
    puts [format "  %-8s registers %.3f to %.3f ns, mean %.3f, skew %.3f" $clock $earliest $latest $mean \
      [expr {$latest - $earliest}]]
    foreach pin [memory_clock_pins $clock] {
      set time [clock_arrival $pin $clock]
      puts [format "  %-8s %-55s %.3f ns, %+.3f from the mean, planned %+.2f" $clock \
        [string map {\\ ""} [get_full_name $pin]] $time [expr {$time - $mean}] [planned_offset $pin]]
    }
  }
}

# Each root mux stands beside its clock pin, so that the tree starts at the edge where
# its clock enters. Placement leaves it wherever its select and scan clock pull it, and
# the trunk from the pin then costs over a nanosecond. The muxes are kept as they are,
# since the scan constraints name their outputs.
set clocks {clk_core clk_fe clk_ro}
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
# the pin and needs none. It costs 0.2 ns of insertion delay.
set pin_buffers {}
foreach clock $clocks {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend pin_buffers [$inst getName]
    }
  }
}
if {[llength $pin_buffers]} {
  remove_buffers {*}[lmap name $pin_buffers {get_cells $name}]
}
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
repair_timing -hold -hold_margin 0.1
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
