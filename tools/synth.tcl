set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef

set_thread_count $::env(THREADS)

# slow corner, memories last
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# wires of the process rather than the library's wire load model
read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# scan flops come in by swap after the floorplan, so synthesis keeps to their plain twins.
# enable flops are barred because their scan twins cost twice the setup of a scan mux.
# and2_0 breaks npc.2 beside buf_1, clkbuf_1 and o21ai cells (nine markers in the GDS).
set_dont_use {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Cells are chosen against a late derate 5% above the constraints' own. That leaves
# about 0.45 ns for the long wires of the die, which the estimate does not foresee and
# which otherwise put the lane products and the arbiter loop 1 ns short after routing.
set_timing_derate -late 1.10
synthesize -effort high -stages $out_dir/1_synth_stages

report_results
report_results > $out_dir/reports/1_synth_results.txt
report_cell_usage -flat > $out_dir/reports/1_synth_cells.txt
report_estimate > $out_dir/reports/1_synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/1_synth_paths.txt
write_register_record $out_dir/1_synth_registers.txt
write_netlist $out_dir/1_synth.v
