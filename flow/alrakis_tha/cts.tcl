source $::env(FLOW_DIR)/setup.tcl

load_stage 3_place {ss ff}
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

set schedule [read_clock_schedule $::env(FLOW_DIR)/clock_schedule.csv]
set clocks {clk_core clk_fe clk_ro}

# Each root mux stands beside its clock pin, so that the tree starts at the edge where
# its clock enters. Placement leaves it wherever its select and scan clock pull it, and
# the trunk from the pin then costs over a nanosecond. The muxes are kept as they are,
# since the scan constraints name their outputs.
set root_muxes {clk_core u_core_clock_mux.u_mux clk_fe u_fe_clock_mux.u_mux clk_ro u_ro_clock_mux.u_mux}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {clock mux} $root_muxes {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set inst [$block findInst [get_full_name [get_cells $mux]]]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  puts [format "clock mux of %s at %.1f %.1f um" $clock [microns $x] [microns $y]]
}
detailed_placement
set_dont_touch [get_cells [dict values $root_muxes]]

# clk_scan runs from the south edge to the three muxes, now at their own
# edges, and takes repeaters like any long signal net of the functional mode
estimate_parasitics -placement
repair_design
detailed_placement

# added delay cells keep the clock type of their nets, and are kept from repair once all are in
proc delay_clock {cell args} {
  set inst [insert_buffer -buffer_cell $cell {*}$args]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  [[$db_inst findITerm X] getNet] setSigType CLOCK
  lappend ::delay_insts $inst
  return $inst
}

# Delay cells go in one at a time, each the one whose figure leaves the smallest error at
# the probe pin. A cell that leaves a larger error than before, or that overshoots by more
# than the tolerance, is taken out again, since delay can only be added. Each figure is
# corrected by what the cell really added. The loads are found anew for each cell, so
# that a root chain grows from the mux.
proc delay_to {target probe clock cells loads_command name} {
  upvar $cells figures
  for {set round 0} {$round < 12} {incr round} {
    set before [clock_arrival $probe $clock]
    set missing [expr {$target - $before}]
    set choice ""
    set best [expr {abs($missing)}]
    dict for {cell delay} $figures {
      if {$delay <= $missing + $::delay_tolerance && abs($missing - $delay) < $best} {
        set choice $cell
        set best [expr {abs($missing - $delay)}]
      }
    }
    if {$choice eq ""} {
      break
    }
    set inst [delay_clock $choice -load_pins [eval $loads_command] -buffer_name $name -net_name $name]
    set added [expr {[clock_arrival $probe $clock] - $before}]
    dict set figures $choice $added
    if {abs($missing - $added) >= abs($missing) || $missing - $added < -$::delay_tolerance} {
      set ::delay_insts [lrange $::delay_insts 0 end-1]
      remove_buffers $inst
    }
  }
  expr {[clock_arrival $probe $clock] - $target}
}

set delay_insts {}
set delay_tolerance 0.06

# clk_fe and clk_ro trees by the builder, with the skew of each bounded. It builds one for
# clk_core too, whose cells are taken out again for the planned tree below.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_size 30 {*}$tree_options
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_net [[$core_mux findITerm X] getNet]
puts "clk_core: [strip_clock_buffers $core_net] cells of the builder's tree taken out"

# clk_core tree, planned in the Clock schedule: each gated register group behind a copy
# of its clock gate and each group of free registers behind a leaf buffer, taps over
# them, a level of inverters over the taps, and root buffers at the mux, with repeaters
# on every long link
set core_gates {}
set free_registers {}
set core_sinks {}
foreach item [clock_loads $core_net] {
  set master [[[lindex $item 2] getInst] getMaster]
  if {[string match *dlclkp* [$master getName]]} {
    lappend core_gates [[lindex $item 2] getInst]
  } elseif {[$master isBlock]} {
    lappend core_sinks [list {*}$item memory]
  } else {
    lappend free_registers $item
  }
}
clock_blockages [dbu [expr {$macro_halo + 2}]]
set trunk_grid [dbu 20]
set trunk_pitch [dbu 900]
set trunk_launch [dbu 250]
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_inverter sky130_fd_sc_hd__inv_16
lassign [$core_mux getLocation] mux_x mux_y
set trunk_root [list $mux_x $mux_y]
set trunk_prefix core_trunk
set trunk_count 0
set trunk_insts {}

# Each gate is copied for groups of its registers. Near the root a copy drives clkbuf_8
# leaf buffers, which drive the registers, so that a copy and its leaves act as one
# larger gate: the leaves switch only while the gate is enabled, where a copy's clock
# pin and the tap's wire to it switch every cycle. Release 1.1 put a copy at every
# group of up to 10 registers within 100 um, 2,793 copies of 4.3 registers on average,
# and its gate cells and their share of the taps took 30 mW. The leaf stage costs about
# 0.35 ns on the routed layout, which the farthest registers cannot spare: with leaves
# everywhere the routed core registers came to 3.57 to 4.20 ns, mean 3.86, and the bank
# clk1 pins past the window. Registers farther than 2.4 mm (Manhattan) from the clock
# pin therefore hang on copies straight, as in Release 1.1; the farthest lie 3.47 mm
# away, and nearer than 2.4 mm a leaf's 0.35 ns still leaves them earlier than those.
# Each leaf and each straight copy takes registers up to what it drives at sign-off's
# 150 ps clock-pin slew at tt. On the routed nets of Release 1.1 a register clock pin
# was 0.0019 pF and wire 0.153 fF per um of the pins' spanning tree, 0.175 at the 90th
# percentile; the largest copy load, 0.040 pF, came out at 130 ps. A group's tree
# leaves out its driver's own pin, so the limits keep 0.007 pF for it. Copies over
# leaves drive only leaf inputs, and take up to 0.05 pF.
# The enable of a gate and its copies is split off its logic by one buffer and spread by
# a buffer tree whose nets repair leaves alone, so that every copy sees the same signal
# through buffers only and the equivalence check pairs them. Since repair cannot mend
# those nets, every branch of 600 um or more gets repeaters. At 800 um one branch that
# the router took 1.4 mm round a queue memory came to 0.57 ns of slew at ss behind
# buf_16, which no upsizing mends. Each copy takes the scan
# enable from the nearest leaf of the scan enable tree, so that no leaf net gathers the
# copies of a gate across the die.
set wire_per_um 0.000175
set leaf_load 0.045

# Each copy, leaf and tap is sized to its load, a smaller cell where its delay at ss
# stays within that of the larger at the full load, so that lightly loaded groups come
# no earlier than full ones and switch less. Smaller cells still were tried: their slow
# edges slowed the next stage, and the spread under a tap grew.
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 0.02 sky130_fd_sc_hd__clkbuf_8}
set tap_sizes {sky130_fd_sc_hd__clkbuf_8 0.05 sky130_fd_sc_hd__clkbuf_16}
set copy_settings [dict create \
  root_x $mux_x root_y $mux_y leaf_reach [dbu 2400] \
  leaf_load $leaf_load leaf_sizes $leaf_sizes \
  copy_load 0.05 copy_sizes {sky130_fd_sc_hd__sdlclkp_2 0.02 sky130_fd_sc_hd__sdlclkp_4} \
  direct_load 0.033 direct_sizes {sky130_fd_sc_hd__sdlclkp_2 0.02 sky130_fd_sc_hd__sdlclkp_4}]
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_0_* [$inst getName]]} {
    lappend scan_enables [list {*}[$inst getLocation] [[$inst getFirstOutput] getNet]]
  }
}
set gate_copy_count 0
set enable_nets {}
set enable_buffers [lrepeat 4 sky130_fd_sc_hd__buf_16]
set copy_count 0
foreach gate $core_gates {
  set members {}
  foreach entry [copy_clock_gate $gate $copy_settings $scan_enables] {
    lassign $entry member kind
    lappend members $member
    lappend core_sinks [list {*}[iterm_location [$member findITerm CLK]] [$member findITerm CLK] $kind]
  }
  incr copy_count [expr {[llength $members] - 1}]
  if {[llength $members] == 1} {
    continue
  }
  set pins [lmap member $members {get_pins [$member getName]/GATE}]
  lassign [group_centre [lmap member $members {iterm_location [$member findITerm GATE]}]] ex ey
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins -location [list [microns $ex] [microns $ey]] \
    -buffer_name gate_enable -net_name gate_enable]
  set enable_net [[[$block findInst [get_full_name $buffer]] getFirstOutput] getNet]
  lappend enable_nets [$enable_net getName]
  set prefix gate_enable_[llength $enable_nets]
  build_buffer_tree $enable_net $prefix 8 $enable_buffers [dbu 600] sky130_fd_sc_hd__buf_16 1
  # The split buffer and the tree's top buffer both stand at the centre of the copies,
  # and the second is a stage of delay on the enable for nothing: the split buffer
  # takes its loads.
  set top [lindex [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {[llength [$enable_net getITerms]] == 2 && [string match ${prefix}_buffer_* [$top getName]]} {
    set top_net [[$top getFirstOutput] getNet]
    foreach iterm [$top_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $enable_net
      }
    }
    set tree_nets [lsearch -all -inline -not -exact -index 1 $tree_nets [$top_net getName]]
    odb::dbInst_destroy $top
    odb::dbNet_destroy $top_net
  }
  lappend enable_nets {*}[lmap entry $tree_nets {lindex $entry 1}]
}
hold_enable_trees
puts "clk_core: [llength $core_gates] clock gates with $copy_count copies"

# Free registers behind leaf buffers, one stage below a tap like the straight copies.
# Taps take sinks of one depth only, so that a tap's trim balances each depth apart.
# The memory clock pins have taps of their own, which are not trimmed: each pin's own
# delay cells bring it to the mean and its offset. On a tap with registers the bank
# clk1 pin of one build came 0.11 ns after its plan, and 0.02 ns past the window, with
# the smallest delay cell.
set leaf_groups [load_groups $free_registers $leaf_load $wire_per_um]
lappend core_sinks {*}[group_drivers $leaf_groups $leaf_sizes core_leaf]
puts "clk_core: [llength $free_registers] registers without a gate behind [llength $leaf_groups] leaf buffers"

# Taps within 0.1 pF of load, and above them inverters for up to 16 taps within 1 mm,
# until at most 60 remain for the root. Each level above the taps stands at the corner
# of its group facing the root, so that the way from the root runs outward. The levels
# above the taps invert, and the links from the root take one inverter more where their
# count is odd. Below a tap, a copy and its leaves take from 0.68 ns on light loads to
# 1.19 ns behind taps of 16 heavy copies, and the slowest taps set the latest register;
# the loads bound the tap's, copy's and leaf's delay.
set tap_load 0.1
set top_items [trunk_levels $core_sinks {16 16 60} [list [dbu 400] [dbu 1000] [dbu 100000]] \
  [list $tap_sizes $trunk_inverter] core_tree $tap_load]
set levels_above [expr {[llength $trunk_level_insts] - 1}]

# root buffers beside the mux, each driving at most 11 links, so that none carries the
# inputs of all of them
set root_groups [sink_groups $top_items 11 [dbu 100000]]
foreach group $root_groups {
  set root [trunk_cell core_trunk_root_[incr trunk_count] $trunk_buffer $mux_x $mux_y]
  lassign [$root getLocation] root_x root_y
  foreach item $group {
    set input [trunk_link $root_x $root_y $item [expr {$levels_above % 2}]]
    $input disconnect
    $input connect [[$root getFirstOutput] getNet]
  }
  [$root findITerm A] connect $core_net
}
puts "clk_core: [llength $root_groups] root buffers, [llength $trunk_insts] tree cells"
detailed_placement
set_propagated_clock [all_clocks]

# Each tap is trimmed to the latest mean of the registers behind it. The delay is put as
# high in the tree as it serves: a node whose taps are all early by more than the
# tolerance takes, once for all of them, the least that they lack, from the top level
# down, and the taps then take the rest. On sign-off's parasitics the taps of one build,
# trimmed equal here, came later by 0.044 ns and by 0.088 ns for each mm from the mux to
# the tap, since the placement estimate gives long clock nets two thirds of the
# capacitance that their routes have. The ECO stage therefore balances the taps again on
# sign-off's parasitics.
estimate_parasitics -placement
set trim_cells [dict create \
  sky130_fd_sc_hd__clkbuf_2 0.25 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 \
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90]

proc tap_means {} {
  set means [dict create]
  foreach tap [lindex $::trunk_level_insts 0] {
    set pins [clock_registers_below [[$tap getFirstOutput] getNet]]
    if {[llength $pins] > 0} {
      dict set means [$tap getName] [list [lindex [arrival_spread $pins clk_core] 1] [lindex $pins 0]]
    }
  }
  return $means
}

# taps below a cell of the tree, through its links, trims and lower levels
proc taps_below {inst} {
  set taps {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [$iterm getInst]
    if {[string match core_tree_0_* [$child getName]]} {
      lappend taps [$child getName]
    } elseif {[string match core_* [$child getName]]} {
      lappend taps {*}[taps_below $child]
    }
  }
  return $taps
}

for {set level [expr {[llength $trunk_level_insts] - 1}]} {$level >= 1} {incr level -1} {
  set means [tap_means]
  set target [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 0}]]
  set node_trims 0
  foreach node [lindex $trunk_level_insts $level] {
    set lack ""
    set probe ""
    foreach tap [taps_below $node] {
      if {![dict exists $means $tap]} {
        continue
      }
      lassign [dict get $means $tap] mean pin
      if {$lack eq "" || $target - $mean < $lack} {
        set lack [expr {$target - $mean}]
        set probe $pin
      }
    }
    if {$lack ne "" && $lack > $delay_tolerance} {
      set before [llength $delay_insts]
      delay_to [expr {[clock_arrival $probe clk_core] + $lack}] $probe clk_core trim_cells \
        [list get_pins [$node getName]/A] core_node_trim
      incr node_trims [expr {[llength $delay_insts] - $before}]
    }
  }
  puts [format "clk_core level %d: %d trim cells, taps' latest mean %.3f ns" $level $node_trims $target]
}

foreach pass {1 2} {
  set means [tap_means]
  set values [lmap {name entry} $means {lindex $entry 0}]
  set target [tcl::mathfunc::max {*}$values]
  puts [format "clk_core taps, trim %d: register means %.3f to %.3f ns" $pass [tcl::mathfunc::min {*}$values] $target]
  dict for {tap entry} $means {
    lassign $entry mean probe
    if {$target - $mean > $delay_tolerance} {
      set probe_target [expr {[clock_arrival $probe clk_core] + $target - $mean}]
      delay_to $probe_target $probe clk_core trim_cells [list get_pins $tap/A] core_trim
    }
  }
}
report_clocks "planned clk_core tree, trimmed"

# The builder also puts a buffer between each clock pin and its mux, which stands beside
# the pin and needs none. It costs 0.2 ns of insertion delay, and the repair refuses to
# take it out beside a held mux, so the mux input is moved back onto the pin's net here.
unset_dont_touch [get_cells [dict values $root_muxes]]
foreach clock $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    set buffered_net [[$inst findITerm X] getNet]
    foreach sink [$buffered_net getITerms] {
      if {[$sink getInst] ne $inst} {
        $sink disconnect
        $sink connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered_net
    puts "clock pin buffer of $clock taken out"
  }
}
set_dont_touch [get_cells [dict values $root_muxes]]
estimate_parasitics -placement
report_clocks "as built"

# Delay at the root of the clk_fe and clk_ro trees brings the mean of their registers to
# the plan. Every sink of a tree gains the same, so one register stands for all while
# the cells go in. The clk_core tree has no delay to spare.
set register_latency 3.45
set root_cells [dict create \
  sky130_fd_sc_hd__clkbuf_2 0.25 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 \
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90]
foreach {clock mux} $root_muxes {
  if {$clock eq "clk_core"} {
    continue
  }
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  set probe [lindex [register_pins $clock] 0]
  set offset [expr {$mean - [clock_arrival $probe $clock]}]
  set error [delay_to [expr {$register_latency - $offset}] $probe $clock root_cells \
    [list get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]] -filter "direction == input"] ${clock}_root_delay]
  puts [format "%s: register mean %.3f ns as built, %+.3f ns from %.2f ns with the root delay" $clock $mean $error $register_latency]
}

# each memory clock pin goes to the mean of its registers plus its planned offset
set pin_cells [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.18 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.30 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.40 \
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.60]
foreach clock $clocks {
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  foreach pin [memory_clock_pins $clock] {
    delay_to [expr {$mean + [planned_offset $pin]}] $pin $clock pin_cells [list list $pin] clock_delay
  }
}
puts "clock tree: [llength $delay_insts] delay cells"
set_dont_touch $delay_insts
report_clocks "with root delays and the schedule"

# Scan chains were stitched by location before the trees stood, so neighbours in a chain
# hung on different leaves and their shift paths at ff took most of the hold cells. Each
# chain is put in leaf order now, and its new long links get repeaters.
restitch_by_leaf $scan_chain_count [dbu 20] {*stage1*} {rst_*}
estimate_parasitics -placement
repair_design

# timing behind the tree, with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair first, then hold at both corners. The repair leaves the tree as it stands,
# since the schedule rests on it.
repair_timing -setup -skip_last_gasp
# The hold margin is the first percentile of what hold slack at ff lost from the tree
# estimate to the routed parasitics over all register endpoints, 0.08 ns on the first
# build of the 55% outline.
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clocks "after repair"
foreach corner {ss ff} {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# hold cells are those the repair names, and delay cells off the clock tree
proc hold_buffer_area {} {
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set output [$inst getFirstOutput]
    set on_clock [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[string match hold* [$inst getName]] || ([regexp {__dly(gate|metal)} [$master getName]] && !$on_clock)} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  format "hold cells: %d, %.0f um2, %.2f %% of %.0f um2 of standard cells" $count $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area
}
puts [hold_buffer_area]

report_stage 4_cts
with_output_to_variable clock_text {report_clocks "after repair"}
set channel [open $report_dir/4_cts.clock.rpt w]
puts $channel $clock_text
puts $channel [hold_buffer_area]
foreach corner {ss ff} {
  puts $channel [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $channel
save_stage 4_cts

# the paths on either side of the bank read clock offset
set bank_read_pins [get_pins -hierarchical {*u_bank*u_macro/addr1* *u_bank*u_macro/csb1}]
report_checks -path_delay max -to $bank_read_pins -group_path_count 8 -format end > $report_dir/4_cts.grant.rpt
report_checks -path_delay max -to $bank_read_pins -fields {fanout cap slew} -digits 3 >> $report_dir/4_cts.grant.rpt
report_checks -path_delay max -through [get_pins -hierarchical {*u_bank*u_macro/dout1*}] -group_path_count 8 \
  -format end > $report_dir/4_cts.bank_read.rpt
report_checks -path_delay max -through [get_pins -hierarchical {*u_bank*u_macro/dout1*}] -fields {fanout cap slew} \
  -digits 3 >> $report_dir/4_cts.bank_read.rpt
