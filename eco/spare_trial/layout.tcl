source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
set base_dir $::env(BASE_DIR)
file mkdir $report_dir
read_timing_views {ss ff}
read_db $base_dir/6_final.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set started [clock seconds]

# The flow's estimate of the routed wires, the router's extraction with the kit's maximum
# rules as the route stage takes it. Sign-off's own extraction is not run here.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# the worst path through a pin, over the path groups that it is in
proc path_slack {pin kind corner} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay $kind -corner $corner] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_name {clock} {
  expr {$clock eq "" ? "" : [get_full_name $clock]}
}

proc crosses_clocks {pin} {
  foreach end [find_timing_paths -through $pin -path_delay max] {
    if {[clock_name [get_property $end startpoint_clock]] ne [clock_name [get_property $end endpoint_clock]]} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# cells and wires as they stand, to show what the change touched
proc instance_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set lengths [$net getName] [wire_length $net]
    }
  }
  return $lengths
}
set start_cells [instance_states]
set start_wires [wire_lengths]

extract_routed $build_dir/6_final_base.spef
set start_antennas [check_antennas -report_file $report_dir/6_final_base.antenna.rpt]

# spare pairs still tied, outputs open
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x[0-9]+_y[0-9]+)_inv_0$} [$inst getName] -> group]} {
    continue
  }
  set second [$block findInst ${group}_inv_1]
  if {$second eq "NULL"} {
    continue
  }
  set free 1
  foreach cell [list $inst $second] {
    set input [[$cell findITerm A] getNet]
    if {$input eq "NULL" || ![string match ${group}_tie_*_lo [$input getName]] || [[$cell findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lappend pairs [list $group $inst $second]
  }
}
puts "spare_trial: [llength $pairs] spare groups with both inverters free"

# A candidate runs from one logic gate to one other, with no port, diode or dont_touch
# on it and no clock, reset, scan, test or tie name. Buffers and inverters are left out
# too, since the scan, reset, enable and clock trees are built of them.
proc is_plain_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  expr {![regexp {__(s?e?df|dl|sdl|clk|buf|inv|conb|fill|decap|tap|diode|probe)} [$master getName]]}
}
set excluded_names {scan|rst|reset|clk|clock|test|tie|spare}
set bucket_size 50.0
set buckets [dict create]
set candidate_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[regexp -nocase $excluded_names [$net getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  lassign $iterms first_iterm second_iterm
  if {[$first_iterm isOutputSignal] && [$second_iterm isInputSignal]} {
    set driver $first_iterm
    set load $second_iterm
  } elseif {[$second_iterm isOutputSignal] && [$first_iterm isInputSignal]} {
    set driver $second_iterm
    set load $first_iterm
  } else {
    continue
  }
  if {![is_plain_gate [$driver getInst]] || ![is_plain_gate [$load getInst]]} {
    continue
  }
  if {[regexp -nocase $excluded_names [[$driver getInst] getName]] || [regexp -nocase $excluded_names [[$load getInst] getName]]} {
    continue
  }
  set driver_point [lmap value [flop_location [$driver getInst]] {microns $value}]
  set load_point [lmap value [flop_location [$load getInst]] {microns $value}]
  set key [list [expr {int([lindex $driver_point 0] / $bucket_size)}] [expr {int([lindex $driver_point 1] / $bucket_size)}]]
  dict lappend buckets $key [list $net $driver $load $driver_point $load_point]
  incr candidate_count
}
puts "spare_trial: $candidate_count nets between two plain gates"

# way from driver through each nearby pair to load
set options {}
foreach pair $pairs {
  lassign $pair group first second
  set first_point [lmap value [flop_location $first] {microns $value}]
  set second_point [lmap value [flop_location $second] {microns $value}]
  set column [expr {int([lindex $first_point 0] / $bucket_size)}]
  set row [expr {int([lindex $first_point 1] / $bucket_size)}]
  foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $buckets [list $i $j]]} {
        continue
      }
      foreach entry [dict get $buckets [list $i $j]] {
        lassign $entry net driver load driver_point load_point
        set length [expr {[distance $driver_point $first_point] + [distance $first_point $second_point] \
          + [distance $second_point $load_point]}]
        lappend options [list $length $pair {*}$entry]
      }
    }
  }
}

# The shortest way wins on a net with ample slack at ss and some hold at ff, whose paths
# all start and end on one clock. Crossings run under their own delay limits, which the
# trial should not touch.
set setup_floor 2.0
set hold_floor 0.5
set chosen ""
set passed 0
foreach option [lsort -real -index 0 $options] {
  lassign $option length pair net driver load driver_point load_point
  set pin [get_pins -quiet [pin_name $driver]]
  if {$pin eq "" || [get_pins -quiet [pin_name $load]] eq ""} {
    continue
  }
  set setup [path_slack $pin max ss]
  set hold [path_slack $pin min ss]
  set fast_hold [path_slack $pin min ff]
  if {$setup eq "" || $hold eq "" || $fast_hold eq ""} {
    puts "spare_trial: [$net getName] passed over, not timed"
    incr passed
    continue
  }
  if {$setup <= $setup_floor || $hold <= $hold_floor || $fast_hold <= 0} {
    puts [format "spare_trial: %s passed over, setup %.3f ns and hold %.3f ns at ss, hold %.3f ns at ff" \
      [$net getName] $setup $hold $fast_hold]
    incr passed
    continue
  }
  if {[crosses_clocks $pin]} {
    puts "spare_trial: [$net getName] passed over, a path through it crosses between clocks"
    incr passed
    continue
  }
  set chosen [list $net $driver $load $pair $length $setup $hold $fast_hold]
  break
}
if {$chosen eq ""} {
  error "spare_trial: no net near a free spare pair keeps $setup_floor ns of setup and $hold_floor ns of hold"
}
lassign $chosen net driver load pair estimate start_setup start_hold start_fast_hold
lassign $pair group first second
set net_name [$net getName]
set driver_pin [pin_name $driver]
set load_pin [pin_name $load]
set driver_master [[[$driver getInst] getMaster] getName]
set load_master [[[$load getInst] getMaster] getName]
set start_length [wire_length $net]
puts [format "spare_trial: chose %s, %s (%s) to %s (%s), %d um of wire" $net_name $driver_pin $driver_master \
  $load_pin $load_master [expr {round([microns $start_length])}]]
puts [format "spare_trial: it keeps %.3f ns of setup and %.3f ns of hold at ss and %.3f ns of hold at ff, and the pair of %s makes a way of %.1f um from driver to load" \
  $start_setup $start_hold $start_fast_hold $group $estimate]
puts "spare_trial: of [llength $options] ways through a free pair near its driver, $passed shorter ones were passed over"
report_checks -through [get_pins $driver_pin] -path_delay max -corner ss -format full -digits 3 > $report_dir/6_final_base.path.rpt
report_checks -through [get_pins $driver_pin] -path_delay min -corner ss -format full -digits 3 >> $report_dir/6_final_base.path.rpt

# The spare cells and their tie nets are under dont_touch, which also keeps odb from
# rewiring them, so it is lifted for the edit and set again after the route.
set tie_nets [lsort -unique [list [[$first findITerm A] getNet] [[$second findITerm A] getNet]]]
set tie_names [lmap tie_net $tie_nets {$tie_net getName}]
set tie_start_length [tcl::mathop::+ {*}[lmap tie_net $tie_nets {wire_length $tie_net}]]
set tie_pins [lmap cell [list $first $second] {string cat [pin_name [$cell findITerm A]] " (" [[[$cell findITerm A] getNet] getName] ")"}]
set held_cells [get_cells [list [$first getName] [$second getName]]]
unset_dont_touch $held_cells
unset_dont_touch [get_nets $tie_names]

global_route -start_incremental
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
set inverted [odb::dbNet_create $block ${group}_inverted]
set restored [odb::dbNet_create $block ${group}_restored]
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
$load connect $restored
foreach changed [list $net {*}$tie_nets] {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
global_route -end_incremental
set drc_report $report_dir/6_final.drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

set_dont_touch $held_cells
set_dont_touch [get_nets $tie_names]

# change report
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [lsearch -all [split [read $channel] \n] {violation type:*}]]
  close $channel
}
set final_antennas [check_antennas -report_file $report_dir/6_final.antenna.rpt]

# The router cures antenna violations by itself, with cells where bridges do not serve,
# so every instance is compared with the base and the script stops on any change.
set end_cells [instance_states]
set cell_changes {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend cell_changes "removed $name"
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend cell_changes "changed $name: $state to [dict get $end_cells $name]"
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend cell_changes "added $name [lindex $state 0]"
  }
}

set end_wires [wire_lengths]
set changed_nets [list $net_name {*}$tie_names [$inverted getName] [$restored getName]]
set neighbours {}
set start_total 0
set end_total 0
dict for {name length} $start_wires {
  incr start_total $length
  if {[dict exists $end_wires $name] && [dict get $end_wires $name] != $length && $name ni $changed_nets} {
    lappend neighbours $name
  }
}
dict for {name length} $end_wires {
  incr end_total $length
}
set trial_length [tcl::mathop::+ {*}[lmap changed [list $net {*}$tie_nets $inverted $restored] {wire_length $changed}]]
set trial_start_length [expr {$start_length + $tie_start_length}]

extract_routed $build_dir/6_final.spef
set end_setup [path_slack [get_pins $driver_pin] max ss]
set end_hold [path_slack [get_pins $driver_pin] min ss]
set end_fast_hold [path_slack [get_pins $driver_pin] min ff]
report_checks -through [get_pins $driver_pin] -path_delay max -corner ss -format full -digits 3 > $report_dir/6_final.path.rpt
report_checks -through [get_pins $driver_pin] -path_delay min -corner ss -format full -digits 3 >> $report_dir/6_final.path.rpt

set lines {}
lappend lines "net: $net_name, from $driver_pin ($driver_master) to $load_pin ($load_master)"
lappend lines "cells: [$first getName] and [$second getName] ([[$first getMaster] getName]) in series, $driver_pin -> [$first getName] -> [$second getName] -> $load_pin"
lappend lines "new nets: [$inverted getName], [$restored getName]"
lappend lines "tie pins cut: [join $tie_pins {, }]"
lappend lines [format "wire: %.1f um on the changed nets, %.1f um before, %+.1f um" \
  [microns $trial_length] [microns $trial_start_length] [microns [expr {$trial_length - $trial_start_length}]]]
lappend lines [format "wire: %.1f um on the whole block, %+.1f um" [microns $end_total] [microns [expr {$end_total - $start_total}]]]
lappend lines "wire: other nets of another length: [expr {[llength $neighbours] ? [lrange [lsort $neighbours] 0 19] : "none"}]"
lappend lines [format "setup at ss through %s: %.3f ns before, %.3f ns after" $driver_pin $start_setup $end_setup]
lappend lines [format "hold at ss through %s: %.3f ns before, %.3f ns after" $driver_pin $start_hold $end_hold]
lappend lines [format "hold at ff through %s: %.3f ns before, %.3f ns after" $driver_pin $start_fast_hold $end_fast_hold]
lappend lines "router DRC markers: $drc_count"
lappend lines "antenna violations: $start_antennas before, $final_antennas after"
lappend lines "cells added, removed, moved or resized: [llength $cell_changes]"
foreach change [lrange $cell_changes 0 19] {
  lappend lines "  $change"
}
lappend lines "runtime: [expr {[clock seconds] - $started}] s"
set channel [open $report_dir/6_final.changes.rpt w]
foreach line $lines {
  puts "spare_trial: $line"
  puts $channel $line
}
close $channel

if {[llength $cell_changes] > 0} {
  error "spare_trial: the route changed cells, so the change is not metal-only"
}

save_stage 6_final
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
