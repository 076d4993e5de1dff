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

# every instance as it stands, to find what the repair changes
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# The last slew misses of the routed design are mended on the routed database: the
# top of the scan enable tree and a few clock leaves, which only the real wires show.
remove_fillers
set before [instance_states]
global_route -start_incremental
unset_dont_touch [get_nets scan_enable_*]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.03

# The repair leaves the scan enable tree and the clock trees alone, so the drivers of
# the slew misses that remain there are taken one size up.
proc larger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem size]} {
    return ""
  }
  foreach step {1 2 4 6 8 12 16} {
    if {$step > $size && [[ord::get_db] findMaster $stem$step] ne "NULL"} {
      return $stem$step
    }
  }
  return ""
}

# Clock pins are held to 150 ps at the typical corner. A limit of 0.22 ns here at ss
# still left 74 pins at up to 161 ps there, so clock paths are held to 0.19 ns for
# this step.
set clock_slew_limit 0.19
set_max_transition -clock_path $clock_slew_limit [all_clocks]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set upsized {}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {$name in $upsized} {
    continue
  }
  set larger [larger_master [get_property $cell ref_name]]
  if {$larger ne ""} {
    unset_dont_touch $cell
    replace_cell $cell $larger
    lappend upsized $name
  }
}
puts "eco: [llength $upsized] slew drivers upsized: $upsized"

# A diode at every signal input of the memories. The router's antenna check credits a
# net with its driver's diffusion and passed a met4 wire into din0 of a bank macro at a
# side-area ratio of 918, which sign-off holds to 400; a diode beside the pin covers
# every such net whatever the route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master memory_diode_$diode_count]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diode_count
  }
}
puts "eco: $diode_count diodes at memory inputs"

# the upsized clock drivers and the diodes move setup by a few tens of ps
repair_timing -setup -setup_margin 0.05
set_max_transition -clock_path 0.5 [all_clocks]
detailed_placement

# wires of every net that touches a new, resized or moved instance are routed again
set block [ord::get_db_block]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# rerouted nets can break the antenna rule again
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only
detailed_route -output_drc $report_dir/5_1_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $report_dir/5_1_eco.antenna.rpt]
puts "eco: $antenna_count antenna violations after detailed routing"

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
