# Routed repair of the ECO stage, sourced by flow/alrakis_tha/eco.tcl with its variables
# eco_rules, report_dir and signal_layers set. Each round repairs setup, hold, slew and
# capacitance on extracted parasitics, routes and extracts again, and is undone if it
# made things worse.
# The repair weighs area against slack, and at 1% of the period for 2.7% of area it
# stopped 0.3 ns short on the paths into the lookup's issue gates and the lane products,
# with a third of the cell area still free. Slack is worth more here than that area.
set_opt_config -area_per_period 20

repair_routed_timing -setup_margin 0.05 -hold_margin 0.03 -more_rounds -all_gains \
  -extract_args [list -ext_model_file $eco_rules] \
  -route_args [list -output_drc $report_dir/5_1_eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
