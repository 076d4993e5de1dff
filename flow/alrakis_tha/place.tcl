source $::env(FLOW_DIR)/setup.tcl

load_stage 2_floorplan ss
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# first placement gives the flop locations for the chains
global_placement -density $place_density
source $::env(FLOW_DIR)/scan.tcl

global_placement -incremental -density $place_density -timing_driven -routability_driven

# port buffers, then electrical repair, which also builds the scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_buffer_tree scan_en

detailed_placement

# setup repair with ideal clocks; it also takes back much of the buffering of the timing-driven placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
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
