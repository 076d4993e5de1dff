source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage 5_route {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# routed parasitics at both corners
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build_dir/5_1_eco_ss.spef
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.min.calibre
write_spef $build_dir/5_1_eco_ff.spef
read_spef -corner ss $build_dir/5_1_eco_ss.spef
read_spef -corner ff $build_dir/5_1_eco_ff.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# every instance as it stands, to find what the edits change
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

remove_fillers
set before [instance_states]
global_route -start_incremental

# Scheduled clock pins are trimmed on the routed parasitics, where the offsets drift by
# up to 0.25 ns from the tree stage. The delay cell in front of each pin takes the size
# whose arrival on these parasitics lies nearest the plan.
set schedule [read_clock_schedule $::env(FLOW_DIR)/clock_schedule.csv]
set clocks {clk_core clk_fe clk_ro}
set trim_tolerance 0.03
set trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
report_clocks "on the routed parasitics, before the trim"
set trimmed_cells {}
foreach clock $clocks {
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  foreach pin [memory_clock_pins $clock] {
    set target [expr {$mean + [planned_offset $pin]}]
    set error [expr {[clock_arrival $pin $clock] - $target}]
    if {abs($error) <= $trim_tolerance} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match clock_delay* [get_full_name $driver]]} {
      puts [format "eco: %s is %+.3f ns off plan, with no delay cell to trim" [get_full_name $pin] $error]
      continue
    }
    unset_dont_touch $driver
    set best [get_property $driver ref_name]
    set best_error $error
    foreach cell $trim_cells {
      replace_cell $driver $cell
      set trial [expr {[clock_arrival $pin $clock] - $target}]
      if {abs($trial) < abs($best_error)} {
        set best $cell
        set best_error $trial
      }
    }
    replace_cell $driver $best
    set_dont_touch $driver
    lappend trimmed_cells [get_full_name $driver]
    puts [format "eco: %s from %+.3f to %+.3f ns off plan with %s" [get_full_name $pin] $error $best_error $best]
  }
}
puts "eco: [llength $trimmed_cells] scheduled clock pins trimmed"

# The detailed routes and their diodes leave a few nets over the 0.5 ns slew limit at
# ss, which the estimates of the route stage did not show. Each such driver is taken up
# a size or two in place.
proc larger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem size]} {
    return ""
  }
  foreach step {2 4 6 8 12 16} {
    if {$step > $size && [[ord::get_db] findMaster $stem$step] ne "NULL"} {
      return $stem$step
    }
  }
  return ""
}
set upsized {}
for {set round 0} {$round < 2} {incr round} {
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set larger [larger_master [get_property $cell ref_name]]
    if {$larger ne "" && [get_full_name $cell] ni $upsized} {
      unset_dont_touch $cell
      replace_cell $cell $larger
      lappend upsized [get_full_name $cell]
    }
  }
}
puts "eco: [llength $upsized] drivers upsized for slew"

detailed_placement

# a cell of another size has its pins elsewhere, so the nets of every resized or moved
# cell are routed again
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/5_1_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# Setup, hold, slew and capacitance are repaired on extracted parasitics, with routing
# and extraction after each round, and a round that makes things worse is undone. The
# first version of this stage repaired on one extraction and rerouted every touched net
# once, and on the 55% outline the rerouted nets' detours cost up to 2 ns of setup. The
# router's own command for this is named in the hook that the make include gives.
set eco_rules $rcx_dir/rules.openrcx.sky130A.max.calibre
source $::env(ROUTED_REPAIR_HOOK)
set antenna_count [check_antennas -report_file $report_dir/5_1_eco.antenna.rpt]
puts "eco: $antenna_count antenna violations after the repair"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage 5_1_eco

# the result at the slow corner with the maximum rules
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build_dir/5_1_eco_ss.spef
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.min.calibre
write_spef $build_dir/5_1_eco_ff.spef
read_spef -corner ss $build_dir/5_1_eco_ss.spef
read_spef -corner ff $build_dir/5_1_eco_ff.spef
set eco_report $report_dir/5_1_eco.rpt
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns > $eco_report
report_wns >> $eco_report
report_worst_slack -min >> $eco_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_report
report_checks -path_delay max -group_path_count 10 -format end >> $eco_report
report_checks -path_delay min -group_path_count 10 -format end >> $eco_report

# realized schedule on the parasitics of this stage
with_output_to_variable clock_text {report_clocks "on the routed parasitics, after the trim"}
puts $clock_text
set channel [open $report_dir/5_1_eco.clock.rpt w]
puts $channel $clock_text
close $channel

# the clock path of the latest core register, level by level, for the insertion budget
set latest ""
set latest_time 0.0
foreach pin [register_pins clk_core] {
  set time [clock_arrival $pin clk_core]
  if {$time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
set latest_cell [get_full_name [get_cells -of_objects $latest]]
set data_pin [get_pins -quiet $latest_cell/D]
if {$data_pin eq ""} {
  set data_pin [get_pins $latest_cell/SCD]
}
report_checks -to $data_pin -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
  > $report_dir/5_1_eco.clock_path.rpt
