set def_file $::env(DEF)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set activity_file $::env(ACTIVITY)
set instance_file [expr {[info exists ::env(INSTANCES)] ? $::env(INSTANCES) : ""}]
set report_file $::env(REPORT)
set sink_file $::env(SINKS)
set supply 1.8

foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

# Without sign-off's parasitics and table, as at the tree stage, the wires are estimated
# from the placement and each instance's power is computed here with the same activity.
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
# the activity file is sign-off's, and keeps its figures in that namespace
namespace eval ::so {}
source $activity_file
set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

# clock network: every cell from the clock pins down to the register and memory clock pins
set clock_cells [dict create]
set clock_nets {}
set sink_pins {}
proc walk {net clock gated} {
  lappend ::clock_nets [list $net $clock $gated]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || [$inst getFirstOutput] eq "NULL"} {
      lappend ::sink_pins [list $iterm $clock $gated]
      continue
    }
    if {[string match *dlclkp* $master] && $pin eq "CLK"} {
      dict set ::clock_cells [$inst getName] [list gate $clock $gated]
      walk [[$inst findITerm GCLK] getNet] $clock 1
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+|mux2)_[0-9]+$} $master] && $pin ne "S"} {
      dict set ::clock_cells [$inst getName] [list tree $clock $gated]
      walk [[$inst getFirstOutput] getNet] $clock $gated
    } else {
      lappend ::sink_pins [list $iterm $clock $gated]
    }
  }
}
foreach clock {clk_core clk_fe clk_ro} {
  walk [[$block findBTerm $clock] getNet] $clock 0
}

# enable trees of the gate copies
set enable_cells [dict create]
proc walk_enable {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      dict set ::enable_cells [$inst getName] 1
      walk_enable [[$inst getFirstOutput] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match gate_enable* [$inst getName]]} {
    dict set enable_cells [$inst getName] 1
    walk_enable [[$inst getFirstOutput] getNet]
  }
}

proc clock_group {name role clock gated master} {
  if {$role eq "gate"} {
    return "gate cells"
  }
  if {$clock ne "clk_core"} {
    return "clk_fe and clk_ro trees"
  }
  switch -glob -- $name {
    core_trunk_root_* - core_trunk_repeater_* {return "root and links"}
    core_tree_0_* {return "taps"}
    core_tree_* {return "trunk nodes"}
    core_trim* - core_node_trim* - core_skew_trim* {return "trim cells"}
    core_leaf_* - core_pre_leaf_* {return "leaf buffers"}
    core_gate_leaf_* {return "gated leaf buffers"}
    clock_delay* {return "memory pin delay cells"}
  }
  if {[string match *mux2* $master]} {
    return "root and links"
  }
  expr {$gated ? "builder tree behind gates" : "builder tree before gates"}
}

proc group_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "memories"
  }
  if {[dict exists $::clock_cells $name]} {
    lassign [dict get $::clock_cells $name] role clock gated
    return [clock_group $name $role $clock $gated [$master getName]]
  }
  if {[dict exists $::enable_cells $name]} {
    return "enable trees"
  }
  if {[$master isSequential]} {
    return "registers"
  }
  return "combinational"
}

# power of each instance as sign-off's power check wrote it
set power [dict create]
if {$instance_file ne ""} {
  set channel [open $instance_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name [list $internal $switching $leakage]
  }
  close $channel
} else {
  foreach inst [sta::network_leaf_instances] {
    dict set power [plain [get_full_name $inst]] [lrange [sta::instance_power $inst $scene] 0 2]
  }
}

set groups [dict create]
set counts [dict create]
set seen 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $power $name]} {
    continue
  }
  incr seen
  set group [group_of $inst]
  dict incr counts $group
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0 0}
  }
  set sums [dict get $groups $group]
  foreach index {0 1 2} {
    lset sums $index [expr {[lindex $sums $index] + [lindex [dict get $power $name] $index]}]
  }
  dict set groups $group $sums
}
if {$seen != [dict size $power]} {
  error "[dict size $power] instances in $instance_file, $seen found in $def_file"
}

set report [open $report_file w]
puts $report "Power by group (mW)"
puts $report [format "%-28s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
set order {"root and links" "trunk nodes" "taps" "trim cells" "gate cells" "gated leaf buffers" "leaf buffers" "builder tree before gates"
  "builder tree behind gates" "memory pin delay cells" "clk_fe and clk_ro trees" "enable trees" "registers"
  "combinational" "memories"}
set all {0 0 0}
set clock_sum {0 0 0}
foreach group $order {
  if {![dict exists $groups $group]} {
    continue
  }
  lassign [dict get $groups $group] internal switching leakage
  puts $report [format "%-28s %7d %9.2f %9.2f %9.3f %9.2f" $group [dict get $counts $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
  foreach index {0 1 2} {
    lset all $index [expr {[lindex $all $index] + [lindex [dict get $groups $group] $index]}]
    if {[lsearch $order $group] < 11} {
      lset clock_sum $index [expr {[lindex $clock_sum $index] + [lindex [dict get $groups $group] $index]}]
    }
  }
}
foreach {label sums} [list "clock network cells" $clock_sum "all" $all] {
  lassign $sums internal switching leakage
  puts $report [format "%-28s %7s %9.2f %9.2f %9.3f %9.2f" $label "" [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
}

# Wire and pin capacitance of the clock nets, and the switching power of each part at
# the net's own activity. The driver's switching power above holds both parts.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "memory clock pins"
  }
  if {[dict exists $::clock_cells [$inst getName]]} {
    if {[lindex [dict get $::clock_cells [$inst getName]] 0] eq "gate"} {
      return "gate cell clock pins"
    }
    return "tree cell inputs"
  }
  if {[$master isSequential]} {
    return "register clock pins"
  }
  return "other pins"
}

set cap_rows [dict create]
proc add_cap {key cap power} {
  if {![dict exists $::cap_rows $key]} {
    dict set ::cap_rows $key {0 0}
  }
  lassign [dict get $::cap_rows $key] c p
  dict set ::cap_rows $key [list [expr {$c + $cap}] [expr {$p + $power}]]
}
set clock_power_check 0.0
foreach entry $clock_nets {
  lassign $entry net clock gated
  set sta_net [get_nets -quiet [plain [$net getName]]]
  if {$sta_net eq ""} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    set driver [get_ports [plain [[lindex [$net getBTerms] 0] getName]]]
  }
  set density [lindex [get_property $driver activity] 0]
  set scale [expr {0.5 * $supply * $supply * $density * 1e-12 * 1e3}]
  set side [expr {$gated ? "behind gates" : "before gates"}]
  set wire [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
  add_cap "$clock wire $side" $wire [expr {$wire * $scale}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set cap [expr {[[$pin liberty_port] capacitance NULL max] * 1e12}]
    add_cap "$clock [pin_kind $iterm] $side" $cap [expr {$cap * $scale}]
  }
}
puts $report ""
puts $report "Clock nets: capacitance at tt and its switching power"
puts $report [format "%-52s %10s %9s" part "pF" "mW"]
foreach key [lsort [dict keys $cap_rows]] {
  lassign [dict get $cap_rows $key] cap mw
  puts $report [format "%-52s %10.2f %9.2f" $key $cap $mw]
}

# sinks of clk_core for the least wire that reaches them
set channel [open $sink_file w]
foreach entry $sink_pins {
  lassign $entry iterm clock gated
  if {$clock eq "clk_core" && [pin_kind $iterm] in {"register clock pins" "memory clock pins"}} {
    set box [$iterm getBBox]
    puts $channel [format "%.2f %.2f %d" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}] $gated]
  }
}
close $channel
close $report
puts "power split written to $report_file"
