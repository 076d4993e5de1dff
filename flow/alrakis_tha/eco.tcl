source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage 5_route {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# The router's extraction and OpenROAD's, which sign-off uses, differ by up to a quarter
# of a net's capacitance on this layout, and the router's read 0.17 ns more setup slack
# on the clock-gate enables and 0.04 ns less slew at the clock pins than sign-off found.
# The trims and the last repair rounds therefore work on OpenROAD's parasitics.
# every instance as it stands, to find what the edits change
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# the routed nets of every new, resized or moved cell
proc touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Parasitics at ss and ff by OpenROAD's extraction, which sign-off uses, as
# PREFIX_ss.spef and PREFIX_ff.spef. It runs in a session of its own on a DEF, since
# OpenROAD cannot read the router's database.
proc signoff_parasitics {prefix} {
  set def $::build_dir/5_1_eco_parasitics.def
  write_def $def
  set ::env(LEF_FILES) [list $::tech_lef $::cell_lef {*}$::macro_lefs]
  set ::env(DEF_FILE) $def
  set ::env(CORNERS) {ss ff}
  set ::env(SPEF_ss) ${prefix}_ss.spef
  set ::env(SPEF_ff) ${prefix}_ff.spef
  exec {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/extract.tcl > ${prefix}_extract.log 2>@1
  file delete $def
  read_spef -corner ss ${prefix}_ss.spef
  read_spef -corner ff ${prefix}_ff.spef
  # The port budgets count from a register at the mean clock arrival, which the trims
  # and repeaters of this stage move. Read once at the start, they left an input 0.09 ns
  # better off than sign-off read it, so they are chosen again on each extraction.
  read_sdc $::sdc_file
}

# Pins over their slew or capacitance limit at ss. Sign-off judges the nets that the
# functional mode holds constant too, the scan enable among them, so the case analysis
# of the test ports is lifted for the count and for the repair.
proc electrical_misses {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  llength [lsearch -all [split $text \n] {*VIOLATED*}]
}

# drivers of clock nets whose pins are over the slew aim at ss
proc clock_slew_misses {aim} {
  set drivers [dict create]
  foreach net [get_nets -hierarchical *] {
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $aim} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne ""} {
          dict set drivers [get_full_name $driver] $db_net
        }
        puts [format "eco: clock pin %s at %.3f ns of slew" [get_full_name $pin] $slew]
        break
      }
    }
  }
  dict values $drivers
}

# Loads of a clock net on the side of its slowest pin, along the axis on which that pin
# lies furthest from the driver
proc far_side_loads {driver loads} {
  set slowest ""
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slowest eq "" || $slew > $worst} {
      set slowest $iterm
      set worst $slew
    }
  }
  lassign [flop_location $driver] x0 y0
  lassign [flop_location [$slowest getInst]] x1 y1
  set axis [expr {abs($x1 - $x0) > abs($y1 - $y0) ? 0 : 1}]
  set origin [expr {$axis ? $y0 : $x0}]
  set side [expr {($axis ? $y1 : $x1) > $origin ? 1 : -1}]
  lmap iterm $loads {
    set position [lindex [flop_location [$iterm getInst]] $axis]
    expr {($position - $origin) * $side > 0 ? $iterm : [continue]}
  }
}

# A clock driver below the largest clock buffer takes that. The net below a root buffer,
# which the builder places at the clock pin, can run a millimetre to the first branches,
# and takes a repeater for all its loads part way along, so every sink of the clock gains
# the same delay. Doubling the root buffer or routing its net at twice the width and
# spacing made the far end slower. A net further down takes a repeater for its far
# side. Returns the nets to route again.
proc mend_clock_slew {nets} {
  set largest sky130_fd_sc_hd__clkbuf_16
  set changed {}
  foreach net $nets {
    set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf_* $master] && $master ne $largest} {
      unset_dont_touch [get_cells [$driver getName]]
      replace_cell [get_cells [$driver getName]] $largest
      puts "eco: clock driver [$driver getName] from $master to $largest"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set feeder [lindex [lmap iterm [$input_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$feeder eq "" || ![string match *_clock_mux.u_mux [[$feeder getInst] getName]]} {
      # A branch net of the builder's tree gives the loads on the side of its slowest pin
      # to a copy of its driver, fed from the same net, so that they keep the number of
      # stages. A repeater in series put those loads 0.47 ns later than the rest and
      # the clk_fe skew at 0.93 ns.
      set loads [far_side_loads $driver $loads]
      if {[llength $loads] == 0} {
        puts "eco: clock net [$net getName] behind $master has no loads beyond its driver, left as it is"
        continue
      }
      set block [ord::get_db_block]
      set x_mean [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [flop_location [$iterm getInst]] 0}]] / [llength $loads]}]
      set y_mean [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [flop_location [$iterm getInst]] 1}]] / [llength $loads]}]
      lassign [flop_location $driver] x0 y0
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy"]
      $copy setLocation [expr {int($x0 + $::root_repeater_share * ($x_mean - $x0))}] \
        [expr {int($y0 + $::root_repeater_share * ($y_mean - $y0))}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend changed $net $input_net $copy_net
      puts [format "eco: clock net %s gives %d loads to a copy of its driver %s" [$net getName] [llength $loads] [$driver getName]]
      continue
    }
    set x_mean [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [flop_location [$iterm getInst]] 0}]] / [llength $loads]}]
    set y_mean [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [flop_location [$iterm getInst]] 1}]] / [llength $loads]}]
    lassign [flop_location $driver] x0 y0
    set x [expr {$x0 + $::root_repeater_share * ($x_mean - $x0)}]
    set y [expr {$y0 + $::root_repeater_share * ($y_mean - $y0)}]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set repeater [insert_buffer -buffer_cell $largest -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name [$net getName]_repeater -net_name [$net getName]_repeated]
    set db_repeater [[ord::get_db_block] findInst [get_full_name $repeater]]
    [[$db_repeater findITerm X] getNet] setSigType CLOCK
    lappend changed $net
    puts [format "eco: clock net %s takes a repeater for its %d loads at %.1f %.1f um" [$net getName] [llength $loads] [microns $x] [microns $y]]
  }
  return $changed
}
set root_repeater_share 0.55

signoff_parasitics $build_dir/5_1_eco
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators


remove_fillers
set schedule [read_clock_schedule $::env(FLOW_DIR)/clock_schedule.csv]
set clocks {clk_core clk_fe clk_ro}
report_clocks "on the routed parasitics, before the trim"

# The tree stage trims the clk_core taps on the placement estimate, which leaves some
# taps later and others earlier than planned once routed. The taps are balanced again
# here on sign-off's parasitics. First, a tap whose latest register lies after the
# latest that any tap reaches without its trim cells loses trim cells, nearest first,
# until it no longer does. Then a tap whose earliest register lies more than the skew
# aim before the latest register, or before 3.3 ns, where the Specification places the
# core registers, takes up to three delay cells at its input, each of the size that
# brings that register nearest the aim. The near taps are not raised further, which
# would only make the mean later.
set skew_aim 0.5
set register_floor 3.3
set tap_tolerance 0.03
set skew_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}

# trim cells in front of a tap, nearest first
proc tap_trims {tap_inst} {
  set trims {}
  set input [$tap_inst findITerm A]
  while {1} {
    set driver [[$input getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match core_*trim* [$driver getName]]} {
      return $trims
    }
    lappend trims $driver
    set input [$driver findITerm A]
  }
}

# a buffer taken out of a clock net, its loads back on its input net
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load $loads {
    $load disconnect
  }
  unset_dont_touch [get_cells [$inst getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
  lappend ::rerouted_nets [$input_net getName]
}
set rerouted_nets {}

set core_taps {}
set untrimmed_latest 0.0
foreach tap [get_cells core_tree_0_*] {
  set tap_inst [[ord::get_db_block] findInst [get_full_name $tap]]
  set pins [clock_registers_below [[$tap_inst getFirstOutput] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set trims [tap_trims $tap_inst]
  lassign [arrival_spread $pins clk_core] tap_earliest tap_mean tap_latest
  set trim_delay 0.0
  if {[llength $trims] > 0} {
    set trim_delay [expr {[clock_arrival [get_pins [get_full_name $tap]/A] clk_core] - \
      [clock_arrival [get_pins [[lindex $trims end] getName]/A] clk_core]}]
  }
  set untrimmed_latest [expr {max($untrimmed_latest, $tap_latest - $trim_delay)}]
  lappend core_taps [list $tap_inst $pins]
}
set removed_trims 0
foreach entry $core_taps {
  lassign $entry tap_inst pins
  set probe [lindex [lsort -real -decreasing -index 1 [lmap pin $pins {list $pin [clock_arrival $pin clk_core]}]] 0 0]
  foreach trim [tap_trims $tap_inst] {
    if {[clock_arrival $probe clk_core] <= $untrimmed_latest + $tap_tolerance} {
      break
    }
    remove_clock_buffer $trim
    incr removed_trims
  }
}
puts [format "eco: %d trim cells taken out of taps later than %.3f ns" $removed_trims $untrimmed_latest]


# the nets that took the loads of a removed trim cell are routed again, and the
# parasitics extracted anew for the rest of the trim
if {$removed_trims > 0} {
  global_route -start_incremental
  foreach name [lsort -unique $rerouted_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_1_eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  signoff_parasitics $build_dir/5_1_eco
}

set before [instance_states]
global_route -start_incremental

lassign [arrival_spread [register_pins clk_core] clk_core] earliest mean latest
set floor [expr {max($latest - $skew_aim, $register_floor)}]
set skew_trims 0
foreach tap [get_cells core_tree_0_*] {
  set tap_inst [[ord::get_db_block] findInst [get_full_name $tap]]
  set pins [clock_registers_below [[$tap_inst getFirstOutput] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set tap_earliest [lindex [arrival_spread $pins clk_core] 0]
  if {$tap_earliest >= $floor - $tap_tolerance} {
    continue
  }
  set probe [lindex [lsort -real -index 1 [lmap pin $pins {list $pin [clock_arrival $pin clk_core]}]] 0 0]
  # up to three cells, each of the size that leaves the register nearest the aim
  set masters {}
  for {set count 0} {$count < 3 && [clock_arrival $probe clk_core] < $floor - $tap_tolerance} {incr count} {
    set cell [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins [get_pins [get_full_name $tap]/A] \
      -buffer_name core_skew_trim -net_name core_skew_trim]
    set cell_inst [[ord::get_db_block] findInst [get_full_name $cell]]
    [[$cell_inst findITerm X] getNet] setSigType CLOCK
    set best [lindex $skew_cells 0]
    set best_error [expr {abs([clock_arrival $probe clk_core] - $floor)}]
    foreach master [lrange $skew_cells 1 end] {
      replace_cell $cell $master
      set trial [expr {abs([clock_arrival $probe clk_core] - $floor)}]
      if {$trial < $best_error} {
        set best $master
        set best_error $trial
      }
    }
    replace_cell $cell $best
    set_dont_touch $cell
    lappend masters $best
  }
  incr skew_trims
  puts [format "eco: tap %s from %.3f ns to %.3f ns with %s" [get_full_name $tap] $tap_earliest \
    [clock_arrival $probe clk_core] [join $masters {, }]]
}
puts [format "eco: %d clk_core taps trimmed to %.3f ns or later" $skew_trims $floor]
report_clocks "with the taps trimmed"

# Scheduled clock pins are trimmed on the routed parasitics, where the offsets drift by
# up to 0.25 ns from the tree stage. The delay cell in front of each pin takes the size
# whose arrival on these parasitics lies nearest the plan, and a size that passes the end
# of the insertion window less a margin is taken only where none stays inside. The bank
# clk1 pins are planned 0.5 ns after the mean, within 0.05 ns of that end. The clock
# delay cells alone step by up to 0.33 ns there, which moved one of them from 0.19 ns
# early to 4.28 ns, so the delay gates fill the steps.
set trim_tolerance 0.03
set offset_tolerance 0.15
set trim_latest [expr {4.2 - 0.02}]
set second_trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s15_1
}
set trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
}


set trimmed_cells {}
foreach clock $clocks {
  lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
  foreach pin [memory_clock_pins $clock] {
    set target [expr {$mean + [planned_offset $pin]}]
    set error [expr {[clock_arrival $pin $clock] - $target}]
    if {abs($error) <= $trim_tolerance} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match clock_delay* [get_full_name $driver]]} {
      puts [format "eco: %s is %+.3f ns off plan, with no delay cell to trim" [get_full_name $pin] $error]
      continue
    }
    unset_dont_touch $driver
    set best [get_property $driver ref_name]
    set best_error $error
    set best_late [expr {$target + $error > $trim_latest}]
    set trials {}
    foreach cell $trim_cells {
      replace_cell $driver $cell
      set trial [expr {[clock_arrival $pin $clock] - $target}]
      lappend trials [format "%s %+.3f" [string map {sky130_fd_sc_hd__ ""} $cell] $trial]
      set late [expr {$target + $trial > $trim_latest}]
      if {$late < $best_late || ($late == $best_late && abs($trial) < abs($best_error))} {
        set best $cell
        set best_error $trial
        set best_late $late
      }
    }
    replace_cell $driver $best
        # Where no size lands within the tolerance and the window, a second delay cell goes
    # in front of the first, and the pair takes the sizes that land nearest the plan.
    if {abs($best_error) > $offset_tolerance - $trim_tolerance || $best_late} {
      puts "eco: [get_full_name $pin] sizes tried: [join $trials {, }]"
      set input_pin [get_pins [get_full_name $driver]/A]
      set second [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $input_pin \
        -buffer_name [get_full_name $driver]_second -net_name [get_full_name $driver]_second]
      set db_second [[ord::get_db_block] findInst [get_full_name $second]]
      [[$db_second findITerm X] getNet] setSigType CLOCK
      set best_pair [list sky130_fd_sc_hd__clkbuf_1 $best]
      foreach front $second_trim_cells {
        replace_cell $second $front
        foreach cell $trim_cells {
          replace_cell $driver $cell
          set trial [expr {[clock_arrival $pin $clock] - $target}]
          set late [expr {$target + $trial > $trim_latest}]
          if {$late < $best_late || ($late == $best_late && abs($trial) < abs($best_error))} {
            set best_pair [list $front $cell]
            set best_error $trial
            set best_late $late
          }
        }
      }
      lassign $best_pair front best
      replace_cell $second $front
      replace_cell $driver $best
      set_dont_touch $second
      lappend trimmed_cells [get_full_name $second]
      set best "$front and $best"
    }
    set_dont_touch $driver
    lappend trimmed_cells [get_full_name $driver]
    puts [format "eco: %s from %+.3f to %+.3f ns off plan with %s" [get_full_name $pin] $error $best_error $best]
  }
}
puts "eco: [llength $trimmed_cells] scheduled clock pins trimmed"

# The detailed routes and their diodes leave a few nets over the 0.5 ns slew limit at
# ss, which the estimates of the route stage did not show. Each such driver is taken up
# a size or two in place.
proc larger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem size]} {
    return ""
  }
  foreach step {2 4 6 8 12 16} {
    if {$step > $size && [[ord::get_db] findMaster $stem$step] ne "NULL"} {
      return $stem$step
    }
  }
  return ""
}
# the drivers of pins over the slew limit, each taken up a size once in a call; the
# enable trees of the clock gates, whose nets repair leaves alone, are mended so too
proc upsize_slew_drivers {} {
  set upsized {}
  for {set round 0} {$round < 2} {incr round} {
    with_output_to_variable slew_text {report_check_types -max_slew -violators}
    foreach line [split $slew_text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set net [get_nets -of_objects [get_pins $pin_name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set larger [larger_master [get_property $cell ref_name]]
      if {$larger ne "" && [get_full_name $cell] ni $upsized} {
        unset_dont_touch $cell
        replace_cell $cell $larger
        lappend upsized [get_full_name $cell]
      }
    }
  }
  return $upsized
}
set upsized [upsize_slew_drivers]
puts "eco: [llength $upsized] drivers upsized for slew"

detailed_placement

# a cell of another size has its pins elsewhere, so the nets of every resized or moved
# cell are routed again
set touched [touched_nets $before]
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/5_1_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# Setup, hold, slew and capacitance are repaired on extracted parasitics, with routing
# and extraction after each round, and a round that makes things worse is undone. The
# first version of this stage repaired on one extraction and rerouted every touched net
# once, and on the 55% outline the rerouted nets' detours cost up to 2 ns of setup. The
# router's own command for this is named in the hook that the make include gives.
set eco_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
source $::env(ROUTED_REPAIR_HOOK)

# A scheduled pin whose trim cells were chosen on estimated wires can land elsewhere once
# they are routed: one bank clk1 pin went from 4.09 to 4.26 ns, past the window. On
# sign-off's parasitics such a pin takes its trim cells' sizes again, without new cells.
proc scheduled_misses {} {
  global clocks trim_latest trim_tolerance offset_tolerance
  set misses {}
  foreach clock $clocks {
    lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
    foreach pin [memory_clock_pins $clock] {
      set arrival [clock_arrival $pin $clock]
      set error [expr {$arrival - $mean - [planned_offset $pin]}]
      if {$arrival > $trim_latest || abs($error) > $offset_tolerance - $trim_tolerance} {
        lappend misses [list $clock $pin]
      }
    }
  }
  return $misses
}

proc resize_scheduled_trims {misses} {
  global trim_cells second_trim_cells trim_latest
  foreach miss $misses {
    lassign $miss clock pin
    lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
    set target [expr {$mean + [planned_offset $pin]}]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match clock_delay* [get_full_name $driver]]} {
      continue
    }
    # a second cell from the first trim drives the delay cell's input
    set front_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] \
      -filter "direction == output"]
    set second [get_cells -quiet -of_objects $front_pin]
    if {$second ne "" && ![string match *_second* [get_full_name $second]]} {
      set second ""
    }
    set fronts [expr {$second eq "" ? {{}} : $second_trim_cells}]
    set error [expr {[clock_arrival $pin $clock] - $target}]
    set best [list [expr {$second eq "" ? "" : [get_property $second ref_name]}] [get_property $driver ref_name]]
    set best_error $error
    set best_late [expr {$target + $error > $trim_latest}]
    unset_dont_touch $driver
    if {$second ne ""} {
      unset_dont_touch $second
    }
    foreach front $fronts {
      if {$front ne ""} {
        replace_cell $second $front
      }
      foreach cell $trim_cells {
        replace_cell $driver $cell
        set trial [expr {[clock_arrival $pin $clock] - $target}]
        set late [expr {$target + $trial > $trim_latest}]
        if {$late < $best_late || ($late == $best_late && abs($trial) < abs($best_error))} {
          set best [list $front $cell]
          set best_error $trial
          set best_late $late
        }
      }
    }
    lassign $best front cell
    if {$front ne ""} {
      replace_cell $second $front
    }
    replace_cell $driver $cell
    # where even the smallest pair lands past the window, the second cell goes again
    if {$best_late && $second ne ""} {
      set second_name [get_full_name $second]
      remove_buffers $second
      set second ""
      set front "without $second_name"
      foreach trial_cell $trim_cells {
        replace_cell $driver $trial_cell
        set trial [expr {[clock_arrival $pin $clock] - $target}]
        set late [expr {$target + $trial > $trim_latest}]
        if {$late < $best_late || ($late == $best_late && abs($trial) < abs($best_error))} {
          set cell $trial_cell
          set best_error $trial
          set best_late $late
        }
      }
      replace_cell $driver $cell
    }
    # and where the smallest delay cell alone is still past it, the delay cell goes too
    if {$best_late && $second eq ""} {
      set driver_name [get_full_name $driver]
      remove_buffers $driver
      set error_without [expr {[clock_arrival $pin $clock] - $target}]
      puts [format "eco: %s %+.3f ns off plan without %s" [get_full_name $pin] $error_without $driver_name]
      set best_error $error_without
      set cell "no delay cell"
      set driver ""
    }
    if {$second ne ""} {
      set_dont_touch $second
    }
    if {$driver ne ""} {
      set_dont_touch $driver
    }
    puts [format "eco: %s from %+.3f to %+.3f ns off plan with %s %s on sign-off's parasitics" \
      [get_full_name $pin] $error $best_error $front $cell]
  }
}

# Rounds on sign-off's parasitics, each routed incrementally. Setup is repaired until it
# keeps 0.05 ns at ss, the release's aim, with some to spare.
set signoff_rounds 3
set round_setup_target 0.06
set round_setup_margin 0.08
set round_hold_margin 0.02
set round_slew_aim 0.49
for {set round 1} {$round <= $signoff_rounds} {incr round} {
  signoff_parasitics $build_dir/5_1_eco_round
  set setup [worst_slack -max -scene ss]
  set hold [worst_slack -min -scene ff]
  set slow_clock_pins [clock_slew_misses $round_slew_aim]
  set electrical [electrical_misses]
  set schedule_misses [scheduled_misses]
  puts [format "eco: round %d on sign-off's parasitics: setup %.3f ns, hold %.3f ns, %d clock nets over %.2f ns of slew, %d slew and capacitance misses, %d scheduled pins off plan or late" \
    $round $setup $hold [llength $slow_clock_pins] $round_slew_aim $electrical [llength $schedule_misses]]
  if {$setup >= $round_setup_target && $hold >= 0 && [llength $slow_clock_pins] == 0 && $electrical == 0 \
      && [llength $schedule_misses] == 0} {
    break
  }
  set before [instance_states]
  global_route -start_incremental
  set mended_nets [mend_clock_slew $slow_clock_pins]
  resize_scheduled_trims $schedule_misses
  # A few slew misses are mended by upsizing their drivers first. Design repair adds
  # buffers, whose new nets the incremental route may take the long way: in one build
  # a buffer 150 um from its load drove 0.38 pF, and setup fell from +0.08 to -1.16 ns.
  if {$electrical > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set upsized [upsize_slew_drivers]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "eco: [llength $upsized] drivers upsized for slew"
  }
  # The enable trees stay held here: in that build the buffers went on an enable branch,
  # which the route stage had taken round a memory, and their new nets followed it.
  if {$electrical > 0 && [electrical_misses] > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 2
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  if {$setup < $round_setup_target} {
    repair_timing -setup -setup_margin $round_setup_margin
  }
  if {$hold < $round_hold_margin} {
    repair_timing -hold -hold_margin $round_hold_margin
  }
  detailed_placement
  set touched [touched_nets $before]
  foreach net $mended_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [dict size $touched] nets again"
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    break
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_1_eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
set antenna_count [check_antennas -report_file $report_dir/5_1_eco.antenna.rpt]
puts "eco: $antenna_count antenna violations after the repair"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage 5_1_eco

# the result on sign-off's parasitics
signoff_parasitics $build_dir/5_1_eco
file delete {*}[glob -nocomplain $build_dir/5_1_eco_round*]
set eco_report $report_dir/5_1_eco.rpt
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns > $eco_report
report_wns >> $eco_report
report_worst_slack -min >> $eco_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_report
report_checks -path_delay max -group_path_count 10 -format end >> $eco_report
report_checks -path_delay min -group_path_count 10 -format end >> $eco_report

# realized schedule on the parasitics of this stage
with_output_to_variable clock_text {report_clocks "on the routed parasitics, after the trim"}
puts $clock_text
set channel [open $report_dir/5_1_eco.clock.rpt w]
puts $channel $clock_text
close $channel

# the clock path of the latest core register, level by level, for the insertion budget
set latest ""
set latest_time 0.0
foreach pin [register_pins clk_core] {
  set time [clock_arrival $pin clk_core]
  if {$time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
set latest_cell [get_full_name [get_cells -of_objects $latest]]
set data_pin [get_pins -quiet $latest_cell/D]
if {$data_pin eq ""} {
  set data_pin [get_pins $latest_cell/SCD]
}
report_checks -to $data_pin -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
  > $report_dir/5_1_eco.clock_path.rpt
