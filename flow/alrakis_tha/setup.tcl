foreach file [lsort [glob $::env(FLOW_DIR)/../lib/*.tcl]] {
  source $file
}

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set report_dir $build_dir/reports

# views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs $::env(MACRO_LEFS)
set macro_libs $::env(MACRO_LIBS)
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/make_tracks.tcl

# the memories have a typical view only, which every corner takes
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]

set macro_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}

# and2_0 breaks npc.2 beside buf_1, clkbuf_1 and o21ai cells
set dont_use_cells {
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp*
}

# floorplan
set site unithd
set core_utilization 0.55
# Repair at placement adds buffers and upsizes cells: the placed cells of the
# frozen RTL came to 1.274 times the synthesized area with the scan flops.
set placement_growth 1.27
set max_aspect_ratio 1.5
# The outline of Releases 1.1 to 1.3 is kept, so that the chip's abstract keeps its
# pins. The die sized from this netlist would be 7 um wider.
set held_die_width 2120.14
set core_margin {5.52 5.44}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 8
set west_strip 150
set write_channel 60
set read_channel 60
set bank_gap 80
set top_channel 60
set north_gap 48
set north_strip 60
set mouth_depth 30

# memories route when their top edge sits this far above a multiple of the pitch
set macro_track_pitch 6.9
set macro_track_offset 0.8

# pin sides by port pattern
set pin_sides {
  left   {fe_* clk_fe rst_fe_n}
  top    {q_* clk_core rst_core_n}
  right  {ro_* clk_ro rst_ro_n}
  bottom {test_mode scan_* clk_scan}
}
# query data pins over the data inputs of a queue macro, from its west edge
set query_pin_span_x0 100
set query_pin_span_x1 300
set corner_clearance 20
set pin_hor_layer met3
set pin_ver_layer met2
set signal_layers met1-met4

# power grid
set rail_width 0.48
set met4_strap {width 1.6 pitch 80.0 offset 40.0}
set met5_strap {width 3.2 pitch 60.0 offset 30.0}
set supply_pin_length 4.0

# placement
set place_density 0.62
set conb_padding 1
set scan_chain_count 8

# spare cells
set spare_pitch 150
# Two flops a group are 0.9% of the cell area at this pitch, so the gates take the
# smallest drive of their footprint.
set spare_cells {
  inv   sky130_fd_sc_hd__inv_2    2
  nand2 sky130_fd_sc_hd__nand2_1  2
  nor2  sky130_fd_sc_hd__nor2_1   2
  and2  sky130_fd_sc_hd__and2_1   1
  or2   sky130_fd_sc_hd__or2_2    1
  xor2  sky130_fd_sc_hd__xor2_1   1
  mux2  sky130_fd_sc_hd__mux2_2   1
  a21oi sky130_fd_sc_hd__a21oi_1  1
  o21ai sky130_fd_sc_hd__o21ai_1  1
  buf   sky130_fd_sc_hd__buf_4    1
  flop  sky130_fd_sc_hd__sdfrtp_1 2
}
set spare_tie_master sky130_fd_sc_hd__conb_1
# One tie cell drives the whole group: its LO pin takes 1.79 pF, and the group's
# inputs load it with less than 0.1 pF.
set spare_tie_fanout 40
set spare_rows 4
# a group reaches 100 um, less what legalization may move the cells around it
set spare_reach 90
# distance of the groups from the channel mouths
set spare_clearance 10
