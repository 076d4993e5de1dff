source $::env(FLOW_DIR)/setup.tcl

read_cell_views
read_timing_views ss
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
set site_master [find_site $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] bank_width bank_height
lassign [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] queue_width queue_height
lassign $core_margin core_x0 core_y0

# macro stack from south to north
set bank_x0 [snap_up [expr {$core_x0 + $west_strip}] $core_x0 $site_width]
set second_x0 [snap_up [expr {$bank_x0 + $bank_width + $bank_gap}] $core_x0 $site_width]
set bank_x1 [expr {$second_x0 + $bank_width}]

set row_y {}
set y [expr {$core_y0 + $write_channel}]
foreach channel_above [list $read_channel $write_channel $read_channel $top_channel] {
  set row_bottom [y_on_tracks $y $bank_height]
  lappend row_y $row_bottom
  set y [expr {$row_bottom + $bank_height + $channel_above}]
}
set north_y [y_on_tracks $y $queue_height]
set core_height [expr {$north_y + $queue_height + $north_strip - $core_y0}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# the north row is the widest part of the stack, so it keeps only the tap margin at the west edge
set north_x {}
set x [snap_up [expr {$core_x0 + $tap_distance + $macro_halo}] $core_x0 $site_width]
foreach k {0 1 2 3} {
  lappend north_x $x
  set x [snap_up [expr {$x + $queue_width + $north_gap}] $core_x0 $site_width]
}
set north_x1 [expr {[lindex $north_x end] + $queue_width}]

# cell area with the scan flops that replace the plain ones after the floorplan
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# taps stand every two tap distances in a row, alternating between neighbouring rows
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]

# memories with their halos; a halo ends on a row boundary, so each macro loses about one row more
set macros [concat [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 *] [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 *]]
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
set halo_area 0.0
foreach inst $macros {
  lassign [macro_size [[$inst getMaster] getName]] width height
  set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo + $row_height)}]
}
set placed_area [expr {($cell_area + $scan_growth) * $placement_growth}]
set free_area [expr {$placed_area / ($core_utilization - $tap_share)}]
set width_by_area [expr {($free_area + $halo_area) / $core_height}]
set width_by_north_row [expr {$north_x1 + $tap_distance + $macro_halo - $core_x0}]
set core_width [expr {max($width_by_area, $width_by_north_row)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set sized_width $core_width
if {[info exists held_die_width]} {
  set core_width [expr {$held_die_width - 2 * $core_x0}]
}
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

puts "die from the synthesized area"
puts [format "  standard cells       %9d cells %12.0f um2" $cell_count $cell_area]
puts [format "  scan flop growth     %25.0f um2" $scan_growth]
puts [format "  placed cells         %25.0f um2  (growth %.2f by repair)" $placed_area $placement_growth]
puts [format "  tap share            %24.2f %%" [expr {100 * $tap_share}]]
puts [format "  utilization target   %24.2f %%" [expr {100 * $core_utilization}]]
puts [format "  free area needed     %25.0f um2  (cells / (utilization - taps))" $free_area]
puts [format "  macros with halos    %9d       %12.0f um2" [llength $macros] $halo_area]
puts [format "  core height          %25.2f um   (macro stack)" $core_height]
puts [format "  core width by area   %25.2f um" $width_by_area]
puts [format "  core width by row    %25.2f um   (north row and its tap margins)" $width_by_north_row]
puts [format "  core width by size   %25.2f um" $sized_width]
puts [format "  core width           %25.2f um" $core_width]
puts [format "  east region          %25.2f um" [expr {$core_x0 + $core_width - $bank_x1}]]
puts [format "  die                  %12.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
set row_area [expr {$core_width * $core_height - $halo_area}]
set expected [expr {$placed_area / $row_area + $tap_share}]
puts [format "  expected utilization %24.1f %%" [expr {100 * $expected}]]
if {$width_by_north_row > $width_by_area} {
  puts "  the north row, not the cell area, sets the width"
}
if {$aspect > $max_aspect_ratio} {
  error "aspect ratio $aspect exceeds $max_aspect_ratio"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $track_script

# bank b in row b with its first macro to the west; each row pair faces its shared read channel
foreach bank {0 1 2 3} {
  set orient [expr {$bank % 2 ? "MX" : "R0"}]
  set y [lindex $row_y $bank]
  place_fixed_macro [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 "*u_bank\[$bank\].*u_sram_first.*"] $bank_x0 $y $orient
  place_fixed_macro [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 "*u_bank\[$bank\].*u_sram_second.*"] $second_x0 $y $orient
}

# north row: write ports toward the query pins, read ports toward the bank block
set north_macros [concat \
  [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 "*u_index.*"] \
  [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 "*u_queue\[*"]]
foreach inst $north_macros x $north_x {
  place_fixed_macro $inst $x $north_y MX
}

# rows stop at the halos, and short pieces that no tap can serve are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# soft blockages over the channel mouths keep the placer from packing them
set bank_y0 [lindex $row_y 0]
set horizontal_channels [list [list [expr {$core_y0}] [expr {$bank_y0 - $macro_halo}]]]
foreach lower {0 1 2} {
  lappend horizontal_channels [list \
    [expr {[lindex $row_y $lower] + $bank_height + $macro_halo}] \
    [expr {[lindex $row_y [expr {$lower + 1}]] - $macro_halo}]]
}
lappend horizontal_channels [list [expr {[lindex $row_y 3] + $bank_height + $macro_halo}] [expr {$north_y - $macro_halo}]]
foreach channel $horizontal_channels {
  lassign $channel y1 y2
  soft_blockage $bank_x0 $y1 [expr {$bank_x0 + $mouth_depth}] $y2
  soft_blockage [expr {$bank_x1 - $mouth_depth}] $y1 $bank_x1 $y2
}
set gap_x1 [expr {$bank_x0 + $bank_width + $macro_halo}]
set gap_x2 [expr {$second_x0 - $macro_halo}]
foreach y $row_y {
  soft_blockage $gap_x1 $y $gap_x2 [expr {$y + $mouth_depth}]
  soft_blockage $gap_x1 [expr {$y + $bank_height - $mouth_depth}] $gap_x2 [expr {$y + $bank_height}]
}

# The gaps of the north row carry the wires from the north strip to the top channel, and
# a soft blockage over each keeps global placement out of it. With 48 um gaps held to
# 30% only, the cells placed in the gap between the second and third queue macros had
# 374 nets, which overflowed the gap's two ends.
foreach x [lrange $north_x 1 end] {
  soft_blockage [expr {$x - $north_gap + $macro_halo}] $north_y [expr {$x - $macro_halo}] [expr {$north_y + $queue_height}]
}

# East of the last query pins, the north strip and the rows beside the last queue macro
# are reached from the east region only around that macro. The placer filled them with
# lane logic, whose nets then ran 2 to 3 mm round the macro at over 1 ns of slew, so
# global placement is kept out of them.
set core_box [$block getCoreArea]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]
set corner_x [expr {[lindex $north_x end] + $query_pin_span_x1 + $corner_clearance}]
soft_blockage $corner_x [expr {$north_y + $queue_height}] $core_x1 $core_y1
soft_blockage [expr {$north_x1 + $macro_halo}] [expr {$north_y - $macro_halo}] $core_x1 $core_y1

# Partial blockages hold the channels to 30% at global placement. Filled to the
# placement density, the channels took logic of the west strip and the east region, and
# its nets overflowed the channel mouths by over 1,300 tracks.
# The legalizer takes a partial blockage as a hard one, so placement removes these
# before it legalizes.
set channel_density 30
set bank_y1 [expr {[lindex $row_y 3] + $bank_height}]
foreach channel $horizontal_channels {
  lassign $channel y1 y2
  create_blockage -region [list $bank_x0 $y1 $bank_x1 $y2] -max_density $channel_density
}
create_blockage -region [list $gap_x1 $bank_y0 $gap_x2 $bank_y1] -max_density $channel_density

# The pins keep the places of the chip's abstract since Release 1.1, which the rules
# below gave the first routed layout.
set pin_file $::env(FLOW_DIR)/pins.tcl
if {[file exists $pin_file]} {
  source $pin_file
} else {
  # pins by interface, each on its own edge
  set pin_regions [dict create \
    left [format "left:%.2f-%.2f" $bank_y0 $bank_y1] \
    top [format "top:%.2f-%.2f" [lindex $north_x 0] $north_x1] \
    right "right:*" \
    bottom [format "bottom:%.2f-%.2f" $bank_x0 $bank_x1]]
  set query_pins [ports_matching {q_data* q_valid q_ready}]
  foreach {side patterns} $pin_sides {
    set names [ports_matching $patterns]
    set names [lsearch -all -inline -not -exact $names clk_core]
    foreach name $query_pins {
      set names [lsearch -all -inline -not -exact $names $name]
    }
    set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]
  }

  # Each queue macro stores one 32-bit word of the query, so that word's pins stand
  # in bit order over the macro's data inputs, which face north. The handshake pins
  # stand over the middle macro.
  foreach word {0 1 2} {
    set inst [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 "*u_queue\[$word\].*"]
    set x0 [microns [[$inst getBBox] xMin]]
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "q_data\[[expr {32 * $word + $bit}]\]"
    }
    set region [format "top:%.2f-%.2f" [expr {$x0 + $query_pin_span_x0}] [expr {$x0 + $query_pin_span_x1}]]
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
    if {$word == 1} {
      set_io_pin_constraint -pin_names {q_valid q_ready} -region $region
    }
  }

  # clk_core in the middle of the north edge: from the corner, the trunk of
  # the largest tree was about 1 mm longer
  set north_middle [expr {([lindex $north_x 0] + $north_x1) / 2.0}]
  set_io_pin_constraint -pin_names [ports_matching clk_core] \
    -region [format "top:%.2f-%.2f" [expr {$north_middle - 40.0}] [expr {$north_middle + 40.0}]]
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20 \
    -min_distance 2 -min_distance_in_tracks
}

# scan flops in place of the plain ones, scan enable on every one
swap_scan_flops [port_net scan_en]

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
save_stage 2_floorplan
