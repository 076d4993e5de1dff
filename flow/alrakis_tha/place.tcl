source $::env(FLOW_DIR)/setup.tcl

load_stage 2_floorplan ss
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# first placement gives the flop locations for the chains
global_placement -density $place_density
source $::env(FLOW_DIR)/scan.tcl

# Scan enable tree, kept from placement and repair. Left to timing-driven placement and
# repair, the enable became a chain of 1,900 buffers in 54 levels, since it is constant
# in operation.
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
build_buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] scan_enable $scan_enable_leaf $scan_enable_buffers
set_dont_touch [get_nets [lmap entry $tree_nets {lindex $entry 1}]]
set_dont_touch [get_cells $tree_insts]

# Core reset tree, from the test-mode mux to about 970 reset pins. Repair made the flat
# net a serial chain of about 40 buffers along the die, 8.2 ns of the 9.6 ns recovery
# budget. Branches above the clusters take a repeater every 400 um.
set core_reset_buffers {
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_16
}
set core_reset_leaf 16
set core_reset_repeat [dbu 400]
set core_reset_mux [[ord::get_db_block] findInst u_core_reset.u_reset_mux]
build_buffer_tree [[$core_reset_mux getFirstOutput] getNet] core_reset $core_reset_leaf $core_reset_buffers \
  $core_reset_repeat sky130_fd_sc_hd__buf_12
set_dont_touch [get_nets [lmap entry $tree_nets {lindex $entry 1}]]
set_dont_touch [get_cells $tree_insts]

# Timing weights on a fifth of the late nets, and cells swell for routes to at most 85% of
# a bin. At the default of 99% the resolver spilled into the write channel below bank 0
# and filled it to four times what routing can carry.
global_placement -incremental -density $place_density -timing_driven -routability_driven \
  -timing_driven_nets_percentage 20 -routability_max_density 0.85

# spare cells on legal sites, held while legalization moves the rest
place_spare_groups $spare_pitch $spare_cells $spare_tie_master $spare_tie_fanout $spare_rows $spare_reach \
  $spare_clearance $macro_halo $mouth_depth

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
