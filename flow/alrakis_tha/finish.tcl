source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage 5_1_eco ss
set_propagated_clock [all_clocks]

save_stage 6_final

# netlists: without the physical cells for simulation, with supplies for LVS
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Abstract of the block. Every layer in use is blocked over the whole die, since the top
# feeds the grid and reaches the signals only at the pins on the block's edge.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
