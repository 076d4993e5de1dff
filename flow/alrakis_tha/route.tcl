source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage 4_cts {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Global routing sees the full capacity of every layer. The tightest place is the gap
# between the second and third queue macros, where the query paths run from the north
# strip down to the east region, and a 5% cut on met2 left it one track short. The
# shares are set here rather than before placement, because the placer reads them too
# and inflates the cells by them.
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Global routing must close without overflow before the detailed router starts. The
# router also accepts overflow of the reduced capacity where tracks are still free, so
# its congestion report, which it writes only on overflow, is checked too.
set congestion_report $report_dir/5_route.congestion.rpt
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "route: global routing left overflow, listed in $congestion_report"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/5_route.global_route.rpt

# Slew and capacitance on the global routes. The scan enable and core reset trees are
# kept from repair until here, but their top nets reach across the die and the test
# selects run to the root muxes at three edges, so all are opened to repair now.
unset_dont_touch [get_nets {scan_enable_* core_reset_*}]
unset_dont_touch [get_cells {scan_enable_buffer_* core_reset_buffer_* core_reset_repeater_*}]
global_route -start_incremental

# Repair passes over nets that case analysis holds constant, and in the functional mode
# that is the whole scan enable tree and the test select, so the two are freed for it.
# The enable trees of the clock-gate copies are opened to it too, since it only adds
# buffers, and held again before the timing repair, which could split an enable.
unset_case_analysis [get_ports {scan_en test_mode}]
open_enable_trees
repair_design
hold_enable_trees
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The repair moves setup and hold on the global routes, which are then mended at both
# corners. The lane paths lost 0.13 ns of setup from these estimates to the routed
# parasitics, so setup is repaired with a margin above that.
set setup_margin 0.25
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# The incremental route keeps the routes it was given and can leave a track or two of
# overflow beside the gaps of the north row, which a whole route clears.
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  puts "route: overflow after the incremental route, routing every net again"
  file delete $congestion_report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $congestion_report
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "route: global routing left overflow after repair, listed in $congestion_report"
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antenna repair on the global routes, with a margin below the rule. Diodes only, since
# the repair otherwise adds buffers and gates with open outputs that serve no function.
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin -diode_only
check_placement -verbose

detailed_route -output_drc $report_dir/5_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $report_dir/5_route.antenna.rpt]
puts "route: $antenna_count antenna violations after detailed routing"

# Filler only, no decap: cells added after routing must bring no shapes beside the
# signal wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# the DEF is written before extraction, which drops the router's patches
save_stage 5_route

# routed timing at the slow corner, with the maximum RC rules of the kit
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
set timing_report $report_dir/5_route.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/5_route.paths.rpt
