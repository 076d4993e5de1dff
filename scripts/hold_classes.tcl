# hold cells of a routed DEF by the register pin that they lead to
set def_file $::env(DEF)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

proc is_hold_cell {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    return 0
  }
  expr {[string match hold* [$inst getName]] || [regexp {__dly(gate|metal)} [[$inst getMaster] getName]]}
}

# first register pin behind a chain of hold cells and buffers, as its pin name
proc register_pin_behind {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [[$inst getFirstOutput] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {D SCD SCE RESET_B SET_B} || [[$sink getMaster] isBlock]} {
        return [expr {[[$sink getMaster] isBlock] ? "macro" : $pin}]
      }
      set next $sink
    }
    if {$next eq "" || [$next getFirstOutput] eq "NULL"} {
      return "other"
    }
    set inst $next
  }
  return "other"
}

set cell_area 0.0
set classes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {![is_hold_cell $inst]} {
    continue
  }
  set class [register_pin_behind $inst]
  set class [dict get {D functional SCD "scan shift" SCE "scan enable" RESET_B reset SET_B reset macro "memory input" other other} $class]
  dict set classes $class count [expr {[dict exists $classes $class count] ? [dict get $classes $class count] + 1 : 1}]
  dict set classes $class area [expr {([dict exists $classes $class area] ? [dict get $classes $class area] : 0.0) + $area}]
}
set total 0.0
dict for {class figures} $classes {
  set total [expr {$total + [dict get $figures area]}]
  puts [format "%-14s %6d cells %9.0f um2 %5.2f %%" $class [dict get $figures count] [dict get $figures area] \
    [expr {100 * [dict get $figures area] / $cell_area}]]
}
puts [format "%-14s %6s       %9.0f um2 %5.2f %% of %.0f um2 of standard cells" all "" $total [expr {100 * $total / $cell_area}] $cell_area]
