set def_file $::env(DEF)
set settings_file $::env(SETTINGS)
set chains_file [expr {[info exists ::env(CHAINS_OUT)] ? $::env(CHAINS_OUT) : ""}]

# Utilization at placement is held to 55% within one point, which is what sizing the
# die from the synthesized area and the measured growth by repair can promise.
set utilization_target 55.0
set utilization_tolerance 1.0
set aspect_ratio_limit 1.5
set channel_min 60.0
set bank_channel_min 80.0
set north_gap_min 48.0
set north_strip_min 60.0
set tap_row_min 14.0
set signal_layers {met1 met2 met3 met4}
set chain_count 8

set pin_sides {
  west  {fe_data* fe_valid* fe_ready* clk_fe rst_fe_n}
  north {q_data* q_valid q_ready clk_core rst_core_n}
  east  {ro_data* ro_valid ro_ready clk_ro rst_ro_n}
  south {test_mode scan_en scan_in* scan_out* clk_scan}
}

set chain_clocks {clk_fe clk_ro clk_core clk_core clk_core clk_core clk_core clk_core}

set check_name floorplan
source [file join [file dirname [info script]] results.tcl]

proc plain {name} {
  string map {\\ ""} $name
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# the flow's settings, one top-level command at a time in a safe interpreter,
# where commands that need the flow's environment fail and are skipped
proc read_settings {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set sandbox [interp create -safe]
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      catch {$sandbox eval $command}
      set command ""
    }
  }
  set settings {}
  foreach name [$sandbox eval {info globals}] {
    if {![$sandbox eval [list array exists ::$name]]} {
      dict set settings $name [$sandbox eval [list set ::$name]]
    }
  }
  interp delete $sandbox
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    report "settings/$name" 0 "the flow's settings do not set it"
    return ""
  }
  dict get $::settings $name
}

proc setting_at_least {name least} {
  set value [setting $name]
  if {$value eq ""} {
    return
  }
  report "settings/$name" [expr {$value >= $least}] "$value um, at least $least"
}

set settings [read_settings $settings_file]

# views
set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]}]
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# flow settings against the targets
set value [setting core_utilization]
if {$value ne ""} {
  report settings/core_utilization [expr {abs($value * 100 - $utilization_target) < 0.01}] "$value, target [expr {$utilization_target / 100}]"
}
set value [setting max_aspect_ratio]
if {$value ne ""} {
  report settings/max_aspect_ratio [expr {$value <= $aspect_ratio_limit}] "$value, at most $aspect_ratio_limit"
}
setting_at_least write_channel $channel_min
setting_at_least read_channel $channel_min
setting_at_least north_strip $north_strip_min
setting_at_least bank_gap $bank_channel_min
setting_at_least north_gap $north_gap_min
set halo [setting macro_halo]
if {$halo ne ""} {
  report settings/macro_halo [expr {$halo > 0}] "$halo um"
}
set value [setting signal_layers]
if {$value ne ""} {
  report settings/signal_layers [expr {$value eq "met1-met4"}] "$value, met1-met4 wanted"
}
set value [setting scan_chain_count]
if {$value ne ""} {
  report settings/scan_chain_count [expr {$value == $chain_count}] "$value, $chain_count wanted"
}
set flow_sides [setting pin_sides]
if {$flow_sides ne ""} {
  set mismatched {}
  set edge_names {left west top north right east bottom south}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set given ""
    dict for {edge patterns} $flow_sides {
      foreach pattern $patterns {
        if {$given eq "" && [string match $pattern $name]} {
          set given [dict get $edge_names $edge]
        }
      }
    }
    if {$wanted ne $given} {
      lappend mismatched "$name ($given, wanted $wanted)"
    }
  }
  report settings/pin_sides [expr {![llength $mismatched]}] \
    "[llength $mismatched] ports put on another edge: [lrange $mismatched 0 4]"
}

# outline
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
report outline/aspect_ratio [expr {$ratio <= $aspect_ratio_limit}] \
  [format "die %.1f x %.1f um, ratio %.3f, at most %.1f" $die_width $die_height $ratio $aspect_ratio_limit]

# macros by master and name
set banks {}
set north {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_bank\W*(\d+)\W.*u_sram_(first|second)} $name -> bank which]} {
    dict set banks $bank $which $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_index\W} $name]} {
    dict set north index $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_queue\W*(\d+)} $name -> queue]} {
    dict set north queue$queue $inst
  } else {
    report macros/$name 0 "$master is not a known macro of the floorplan"
  }
}
set found_banks [llength [concat {*}[lmap bank [dict keys $banks] {dict keys [dict get $banks $bank]}]]]
report macros/count [expr {[llength $macros] == 12 && $found_banks == 8 && [dict size $north] == 4}] \
  "[llength $macros] macros, $found_banks bank macros, [dict size $north] in the north row"

# orientation and order
set wrong {}
foreach bank [lsort -integer [dict keys $banks]] {
  set wanted [expr {$bank % 2 ? "MX" : "R0"}]
  dict for {which inst} [dict get $banks $bank] {
    if {[$inst getOrient] ne $wanted} {
      lappend wrong "[plain [$inst getName]] [$inst getOrient], wanted $wanted"
    }
  }
}
dict for {which inst} $north {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[plain [$inst getName]] [$inst getOrient], wanted MX"
  }
}
report macros/orientation [expr {![llength $wrong]}] "[llength $wrong] macros turned wrongly: [lrange $wrong 0 3]"

set misplaced {}
set previous_top -1e9
foreach bank [lsort -integer [dict keys $banks]] {
  if {![dict exists $banks $bank first] || ![dict exists $banks $bank second]} {
    lappend misplaced "bank $bank lacks a macro"
    continue
  }
  lassign [box_um [[dict get $banks $bank first] getBBox]] x1 y1 x2 y2
  lassign [box_um [[dict get $banks $bank second] getBBox]] u1 v1 u2 v2
  if {$x2 > $u1} {
    lappend misplaced "bank $bank: the first macro is not west of the second"
  }
  if {min($y1, $v1) < $previous_top} {
    lappend misplaced "bank $bank is not north of bank [expr {$bank - 1}]"
  }
  set previous_top [expr {max($y2, $v2)}]
}
if {[dict exists $north index]} {
  lassign [box_um [[dict get $north index] getBBox]] x1 y1 x2 y2
  dict for {which inst} $north {
    lassign [box_um [$inst getBBox]] u1 v1 u2 v2
    if {$which ne "index" && $u1 < $x2} {
      lappend misplaced "$which is not east of the index macro"
    }
    if {$v1 < $previous_top} {
      lappend misplaced "$which is not north of the bank block"
    }
  }
}
report macros/order [expr {![llength $misplaced]}] "[llength $misplaced] faults: [lrange $misplaced 0 3]"

# channels between facing macros
set narrow {}
set bank_pairs {}
dict for {bank pair} $banks {
  if {[dict size $pair] == 2} {
    lappend bank_pairs [lsort [list [dict get $pair first] [dict get $pair second]]]
  }
}
foreach one $macros {
  lassign [box_um [$one getBBox]] x1 y1 x2 y2
  foreach other $macros {
    if {$other eq $one} {
      continue
    }
    lassign [box_um [$other getBBox]] u1 v1 u2 v2
    set least $channel_min
    if {[lsort [list $one $other]] in $bank_pairs} {
      set least $bank_channel_min
    } elseif {$one in [dict values $north] && $other in [dict values $north]} {
      set least $north_gap_min
    }
    if {$u1 >= $x2 && $v1 < $y2 && $v2 > $y1 && $u1 - $x2 < $least} {
      lappend narrow [format "%s to %s %.1f um (at least %g)" [plain [$one getName]] [plain [$other getName]] [expr {$u1 - $x2}] $least]
    }
    if {$v1 >= $y2 && $u1 < $x2 && $u2 > $x1 && $v1 - $y2 < $least} {
      lappend narrow [format "%s to %s %.1f um (at least %g)" [plain [$one getName]] [plain [$other getName]] [expr {$v1 - $y2}] $least]
    }
  }
}
report keepout/channels [expr {![llength $narrow]}] "[llength $narrow] channels too narrow: [lrange $narrow 0 2]"

# strips along the core edge
set short {}
set north_row [dict values $north]
set south_row [expr {[dict exists $banks 0] ? [dict values [dict get $banks 0]] : {}}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach {edge gap} [list west [expr {$x1 - $core_x1}] east [expr {$core_x2 - $x2}] \
                           south [expr {$y1 - $core_y1}] north [expr {$core_y2 - $y2}]] {
    set name [plain [$inst getName]]
    if {$edge eq "north" && $inst in $north_row && $gap < $north_strip_min} {
      lappend short [format "%s %.1f um below the north edge (at least %g)" $name $gap $north_strip_min]
    } elseif {$edge eq "south" && $inst in $south_row && $gap < $channel_min} {
      lappend short [format "%s %.1f um above the south edge, the write channel (at least %g)" $name $gap $channel_min]
    } elseif {$gap > 0.01 && $gap < $tap_row_min} {
      lappend short [format "%s %.1f um from the %s edge (flush or at least %g)" $name $gap $edge $tap_row_min]
    }
  }
}
report keepout/core_edge [expr {![llength $short]}] "[llength $short] faults: [lrange $short 0 2]"

# halos kept free of standard cells
if {$halo ne ""} {
  set intruders {}
  set boxes [lmap inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
  }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $boxes {
      lassign $box u1 v1 u2 v2
      if {$x1 < $u2 - 0.001 && $x2 > $u1 + 0.001 && $y1 < $v2 - 0.001 && $y2 > $v1 + 0.001} {
        lappend intruders [plain [$inst getName]]
        break
      }
    }
  }
  report keepout/halos [expr {![llength $intruders]}] "[llength $intruders] cells within $halo um of a macro: [lrange $intruders 0 3]"
}

# Utilization over the rows, which stop at the macro halos. The die is sized for the
# logic at the target, and the spare cells come on top of it: the outline goal leaves
# no room to size the die for them as well.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
set with_spares [expr {$row_area > 0 ? 100.0 * ($cell_area + $spare_area) / $row_area : 0.0}]
report placement/utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 of rows (%.0f um2 of cells and taps), target %g +- %g; %.1f%% with %.0f um2 of spare cells" \
    $utilization $row_area $cell_area $utilization_target $utilization_tolerance $with_spares $spare_area]

# pins by edge and layer
set off_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      lassign [box_um $box] x1 y1 x2 y2
      set side [expr {$x1 <= $die_x1 + 0.01 ? "west" : $x2 >= $die_x2 - 0.01 ? "east" :
                      $y1 <= $die_y1 + 0.01 ? "south" : $y2 >= $die_y2 - 0.01 ? "north" : "inside"}]
      if {$side ne $wanted} {
        lappend off_side "$name $side (wanted [expr {$wanted eq {} ? {none} : $wanted}])"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend high_pins "$name on $layer"
      }
    }
  }
  if {!$placed} {
    lappend off_side "$name has no pin shape"
  }
}
report pins/sides [expr {![llength $off_side]}] "[llength $off_side] pins off their edge: [lrange $off_side 0 3]"
report pins/layers [expr {![llength $high_pins]}] "[llength $high_pins] pins off met1 to met4: [lrange $high_pins 0 3]"

# scan chains, traced from each scan output back to its input
source [file join [file dirname [info script]] scan_chains.tcl]

set chains [trace_chains $chain_count]
set traced_flops 0
dict for {chain entry} $chains {
  lassign $entry members inverted faults
  incr traced_flops [llength $members]
  set wanted [lindex $chain_clocks $chain]
  set foreign {}
  foreach inst $members {
    set clock [clock_of $inst]
    if {$clock ne $wanted} {
      lappend foreign "[plain [$inst getName]] on [expr {$clock eq {} ? {no clock port} : $clock}]"
    }
  }
  if {[llength $foreign]} {
    lappend faults "[llength $foreign] flops off $wanted, such as [lindex $foreign 0]"
  }
  if {[llength $members] && [synchroniser_first_stage [lindex $members 0]]} {
    lappend faults "ends at the synchroniser stage [plain [[lindex $members 0] getName]]"
  }
  report scan/chain$chain [expr {![llength $faults]}] "[llength $members] flops on $wanted[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}
set left_out [lmap {name traced} $::chain_flops {if {$traced} continue; plain $name}]
report scan/coverage [expr {![llength $left_out]}] \
  "$traced_flops of [dict size $::chain_flops] flops on the chains; off the chains: [lrange $left_out 0 3]"
if {$chains_file ne ""} {
  write_chains $chains_file $chains $chain_clocks
}

finish
