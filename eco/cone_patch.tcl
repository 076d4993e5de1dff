source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
set base_dir $::env(BASE_DIR)
read_timing_views {ss ff}
read_db $base_dir/6_final.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set count [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
       [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# every instance as it stands, for the record of what the ECO changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# cone file
set boundary [dict create]
set cone_cells {}
set register_inputs {}
set channel [open $::env(CONE_FILE)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    boundary {
      lassign $fields - signal kind reference
      dict set boundary $signal [list $kind $reference]
    }
    cell {
      lappend cone_cells [lrange $fields 1 end]
    }
    register {
      lappend register_inputs [lrange $fields 1 end]
    }
  }
}
close $channel
puts "eco: [llength $cone_cells] cone cells, [dict size $boundary] boundary signals, [llength $register_inputs] register inputs"

# boundary signals by their net in the routed design
set boundary_nets [dict create]
dict for {signal entry} $boundary {
  lassign $entry kind reference
  if {$kind eq "port"} {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
      error "eco: no port $reference"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [file dirname $reference]]
    if {$inst eq "NULL"} {
      error "eco: no instance [file dirname $reference] in the routed design"
    }
    set net [[$inst findITerm [file tail $reference]] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: $reference drives no net in the routed design"
  }
  dict set boundary_nets $signal $net
}

# old cone, for the sweep: the nets that feed the changed registers now
set old_inputs {}
foreach entry $register_inputs {
  lassign $entry register pin signal
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: no register $register in the routed design"
  }
  lappend old_inputs [[[$inst findITerm $pin] getNet] getName]
}

# new cells and nets of the patched cones
set new_insts {}
set new_nets [dict create]
proc cone_net {signal} {
  if {[dict exists $::boundary_nets $signal]} {
    return [dict get $::boundary_nets $signal]
  }
  if {![dict exists $::new_nets $signal]} {
    dict set ::new_nets $signal [odb::dbNet_create $::block $signal]
  }
  dict get $::new_nets $signal
}
set boundary_iterms {}
foreach entry $cone_cells {
  lassign $entry name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach connection [split $connections " "] {
    lassign [split $connection =] pin signal
    if {$signal in {1'b0 1'b1}} {
      error "eco: constant on $name/$pin, which the ECO does not tie"
    }
    set iterm [$inst findITerm $pin]
    $iterm connect [cone_net $signal]
    if {[dict exists $boundary_nets $signal]} {
      lappend boundary_iterms $iterm
    }
  }
}
foreach entry $register_inputs {
  lassign $entry register pin signal
  set iterm [[$block findInst $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [cone_net $signal]
}
puts "eco: [llength $new_insts] cells and [dict size $new_nets] nets added"

# Dead gates: cells whose outputs drive nothing, repeated until none is left. Registers,
# memories, clock cells and the physical cells are never taken out.
proc is_swept_master {master} {
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {__(s?e?df|dl[xrcs]|sdlclkp|dlclkp|conb|fill|decap|tap|diode)} $name]}]
}
proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set removed {}
set released_nets [dict create]
set removed_loads [dict create]
set candidates $old_inputs
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![is_swept_master [$inst getMaster]] || ![is_dead $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend next [$pin_net getName]
        dict set released_nets [$pin_net getName] 1
        dict lappend removed_loads [$pin_net getName] [cell_centre $inst]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict unset released_nets [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
  set candidates $next
}
foreach name [lsort -unique $old_inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset released_nets $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] dead cells taken out"

# Each new cell starts where the replaced logic took the same signals: at the old loads
# of each boundary signal, or at its driver where the old logic did not read it. It then
# moves to the mean of its anchors and its neighbours, with the changed registers held,
# and is legalized in the free sites beside that point with every start cell locked.
set position [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $iterm ni $boundary_iterms} {
      continue
    }
    set old_points {}
    foreach copy [buffered_nets $net] {
      if {[dict exists $removed_loads [$copy getName]]} {
        lappend old_points {*}[dict get $removed_loads [$copy getName]]
      }
    }
    if {[llength $old_points] > 0} {
      lappend points [mean_point $old_points]
    } else {
      lappend points [cell_centre [[output_iterm $net] getInst]]
    }
  }
  dict set position [$inst getName] $points
}
set location [dict create]
foreach entry $register_inputs {
  lassign $entry register pin signal
  set location_of($register) [cell_centre [$block findInst $register]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set points [dict get $position [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $iterm in $boundary_iterms} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $location $other_name]} {
          lappend points [dict get $location $other_name]
        } elseif {[info exists location_of($other_name)]} {
          lappend points $location_of($other_name)
        }
      }
    }
    if {[llength $points] > 0} {
      dict set location [$inst getName] [mean_point $points]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each boundary pin of a new cell takes the copy of its signal behind the buffers of the
# routed design that already passes nearest, so no new wire runs back to a far register.
set tapped_nets [dict create]
foreach iterm $boundary_iterms {
  set net [$iterm getNet]
  lassign [cell_centre [$iterm getInst]] x y
  set best $net
  set best_distance Inf
  foreach copy [buffered_nets $net] {
    foreach other [$copy getITerms] {
      if {[lsearch -exact $new_insts [$other getInst]] >= 0} {
        continue
      }
      lassign [cell_centre [$other getInst]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
  }
  dict set tapped_nets [$best getName] 1
}

# New cells are legalized in the free sites with every start cell locked, so that no
# start cell moves. The fill goes first and comes back at the end.
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells
set moved 0
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized at most %.1f um from their start point" [microns $moved]]

# only the given nets lose their wires and are routed again; the router moves others
# only where it must
proc route_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/6_final.drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]
}

# First route: the new nets, the nets the new cells tap, and the nets that lost loads to
# the sweep.
set rerouted [dict create]
foreach name [concat [dict keys $tapped_nets] [dict keys $released_nets] [lmap net [dict values $new_nets] {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
puts "eco: [dict size $rerouted] nets routed"
route_nets [dict values $rerouted]

# Parasitics at ss and ff by OpenROAD's extraction, which sign-off uses, read from a DEF
# in a session of its own
proc signoff_parasitics {prefix} {
  set def ${prefix}_parasitics.def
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
}

# the data pins of the changed registers, where every path through the new logic ends
set changed_pins [get_pins [lmap entry $register_inputs {string cat [lindex $entry 0] / [lindex $entry 1]}]]
proc changed_slack {kind} {
  set worst Inf
  foreach pin $::changed_pins {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Slew and capacitance misses at ss. Sign-off also judges the nets that the functional
# mode holds constant, so the case analysis of the test ports is lifted for the count.
proc electrical_misses {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  llength [lsearch -all [split $text \n] {*VIOLATED*}]
}

proc instance_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Repair rounds on sign-off's parasitics. Every start cell is held, so repair can only
# size the new cells and add buffers, and only paths below the margins are repaired:
# Release 1.2 keeps more setup and hold than these everywhere else.
set setup_target 0.06
set setup_margin 0.09
set hold_margin 0.02
set held_before [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells [lmap name [dict keys $start_cells] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
for {set round 1} {$round <= 3} {incr round} {
  signoff_parasitics $build_dir/6_final
  set setup [changed_slack max]
  set hold [changed_slack min]
  set electrical [electrical_misses]
  puts [format "eco: round %d: changed logic setup %.3f ns at ss, hold %.3f ns at ff; %d slew and capacitance misses; whole block setup %.3f, hold %.3f" \
    $round $setup $hold $electrical [worst_slack -max] [worst_slack -min]]
  if {$setup >= $setup_target && $hold >= 0 && $electrical == 0 && [worst_slack -max] >= $setup_target && [worst_slack -min] >= 0} {
    break
  }
  set before [instance_states]
  if {$electrical > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_margin
  }
  # The router's hold repair also pads endpoints that meet hold, all over the block, so
  # the changed registers take delay cells by hand.
  foreach pin $changed_pins {
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < $hold_margin} {incr count} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name eco_cut_hold -net_name eco_cut_hold
    }
  }
  legalize_new_cells
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
        dict set rerouted [$net getName] $net
      }
    }
  }
  puts "eco: round $round routes [dict size $touched] nets again"
  if {[dict size $touched] == 0} {
    break
  }
  route_nets [dict values $touched]
}
unset_dont_touch [get_cells *]
if {[llength $held_before] > 0} {
  set_dont_touch [get_cells $held_before]
}

set antenna_count [check_antennas -report_file $report_dir/6_final.antenna.rpt]
puts "eco: $antenna_count antenna violations after routing"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# record of the change
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
  } elseif {[dict get $start_cells $name] ne $master} {
    lappend resized "$name [dict get $start_cells $name] $master"
  }
}
set gone {}
dict for {name master} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone "$name $master"
  }
}
set channel [open $report_dir/6_final.changes.txt w]
foreach line $added {
  puts $channel "added $line"
}
foreach line $gone {
  puts $channel "removed $line"
}
foreach line $resized {
  puts $channel "resized $line"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "rerouted $name"
}
close $channel
puts "eco: [llength $added] cells added, [llength $gone] removed, [llength $resized] resized, [dict size $rerouted] nets rerouted"

save_stage 6_final
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
file mkdir $::env(HANDOFF_DIR)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef

# the result on sign-off's parasitics
signoff_parasitics $build_dir/6_final
puts [format "eco: after: changed logic setup %.3f ns at ss, hold %.3f ns at ff; whole block setup %.3f, hold %.3f" \
  [changed_slack max] [changed_slack min] [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -to $changed_pins -path_delay max -format full -fields {cap slew fanout} -digits 3 > $report_dir/6_final.changed_setup.rpt
report_checks -to $changed_pins -path_delay min -format full -fields {cap slew fanout} -digits 3 > $report_dir/6_final.changed_hold.rpt
