# functional clocks
create_clock -name clk_core -period 9.615 [get_ports clk_core]
create_clock -name clk_fe -period 12.5 [get_ports clk_fe]
create_clock -name clk_ro -period 12.5 [get_ports clk_ro]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_core clk_fe clk_ro}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_ro}]

# operation holds the test inputs low, so each root mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# hit links
set fe_inputs [get_ports {fe_data[*] fe_valid[*]}]
set fe_outputs [get_ports {fe_ready[*]}]
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 5.0 $fe_inputs
set_input_delay {*}$fe_clock -min 0.0 $fe_inputs
set_output_delay {*}$fe_clock -max 5.0 $fe_outputs
set_output_delay {*}$fe_clock -min 0.0 $fe_outputs

# queries
set q_inputs [get_ports {q_data[*] q_valid}]
set q_outputs [get_ports q_ready]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4.3 $q_inputs
set_input_delay {*}$core_clock -min 0.0 $q_inputs
set_output_delay {*}$core_clock -max 4.3 $q_outputs
set_output_delay {*}$core_clock -min 0.0 $q_outputs

# results
set ro_inputs [get_ports ro_ready]
set ro_outputs [get_ports {ro_data[*] ro_valid}]
set ro_clock [at_mean_arrival clk_ro]
set_input_delay {*}$ro_clock -max 5.6 $ro_inputs
set_input_delay {*}$ro_clock -min 0.0 $ro_inputs
set_output_delay {*}$ro_clock -max 5.6 $ro_outputs
set_output_delay {*}$ro_clock -min 0.0 $ro_outputs

# resets
# each reset pin is taken only by the first stage of its domain's synchroniser,
# so it is bounded by that domain's period in place of a port budget
set_max_delay 9.615 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_fe_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_ro_n]
# the reset pins are asynchronous, so no hold relation to any clock exists
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_ro_n}]

# scan chains
# scan_en is 0 in operation, so no flop takes a scan input and the chain ends carry
# no function. Each chain's ports take the budget of its domain's interface.
set fe_chain {scan_in[0] scan_out[0]}
set ro_chain {scan_in[1] scan_out[1]}
set core_chains {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                 scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
foreach {clock patterns budget} [list $fe_clock $fe_chain 5.0 $ro_clock $ro_chain 5.6 $core_clock $core_chains 4.3] {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set_input_delay {*}$clock -max $budget $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max $budget $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# clk_fe to clk_core
# the words and write pointers of the link and configuration FIFOs and the link
# reset state, which reach clk_core through synchronisers or behind a synchronised
# pointer, are bounded by one clk_core period
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# clk_core to clk_fe
# the read pointers of the link and configuration FIFOs and the core reset state
# enter clk_fe through synchronisers and are bounded by one clk_core period
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# clk_core to clk_ro
# the result FIFO words, read only behind a synchronised write pointer, the write
# pointers and the core reset state are bounded by one clk_core period
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]

# clk_ro to clk_core
# the result FIFO read pointers and the readout reset state enter clk_core through
# synchronisers and are bounded by one clk_core period
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
