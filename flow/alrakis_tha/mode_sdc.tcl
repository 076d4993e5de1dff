source $::env(FLOW_DIR)/setup.tcl

read_timing_views ss
read_db $build_dir/6_final.odb
read_spef $::env(SPEF_FILE)

# the port budgets are bound to the mean clock arrival of this layout
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc $::env(MODE_SDC)
