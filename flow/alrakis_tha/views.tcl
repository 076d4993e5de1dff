source $::env(FLOW_DIR)/setup.tcl

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set view_name ${design}_[dict get $corner_names $corner]

# One corner per session. With several corners loaded, every model takes the slow
# corner's clock-to-output delays, which would hide hold misses at the top.
read_timing_views $corner
read_db $build_dir/6_final.odb

# parasitics of the same corner, extracted from the final DEF as sign-off extracts them
read_spef $handoff_dir/$view_name.spef

# The constraints leave out the port drivers, which the model would otherwise count into
# every arc. The top's own cells drive these ports.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $view_name -cell_name $design $handoff_dir/$view_name.lib
