# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# test_mode turns every root mux to clk_scan, and scan_en selects the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# one clock for each tree behind its root mux. The chains stay within one tree,
# so the paths between trees only reach functional D inputs, which no flop takes in shift.
create_generated_clock -name scan_core -source [get_ports clk_scan] -divide_by 1 [get_pins u_core_clock_mux.u_mux/X]
create_generated_clock -name scan_fe -source [get_ports clk_scan] -divide_by 1 [get_pins u_fe_clock_mux.u_mux/X]
create_generated_clock -name scan_ro -source [get_ports clk_scan] -divide_by 1 [get_pins u_ro_clock_mux.u_mux/X]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, which is used at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so
# the design and those pins are held to 0.5 ns, the macros' limit on their other inputs
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival scan_core]
set fe_clock [at_mean_arrival scan_fe]
set ro_clock [at_mean_arrival scan_ro]

# scan ports with each chain's tree, and the functional ports, which the tester
# holds and strobes with the scan ports' budget
set port_clocks [dict create \
  $fe_clock {scan_in[0] scan_out[0] fe_data[*] fe_valid[*] fe_ready[*]} \
  $ro_clock {scan_in[1] scan_out[1] ro_data[*] ro_valid ro_ready} \
  $core_clock {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en
               scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
               q_data[*] q_valid q_ready}]
dict for {clock patterns} $port_clocks {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set_input_delay {*}$clock -max 10.0 $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max 10.0 $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# resets
# test_mode bypasses the synchronisers, so each reset pin drives its domain's
# register resets directly and is bounded by one scan period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_ro_n}]
# the reset pins are asynchronous, so no hold relation to the scan clock exists
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_ro_n}]

# between trees
# with scan_en at 1 every flop takes its scan input, and no chain leaves its tree,
# so the functional paths from one tree to another are never captured in shift
set_false_path -from [get_clocks scan_fe] -to [get_clocks {scan_core scan_ro}]
set_false_path -from [get_clocks scan_core] -to [get_clocks {scan_fe scan_ro}]
set_false_path -from [get_clocks scan_ro] -to [get_clocks {scan_fe scan_core}]
