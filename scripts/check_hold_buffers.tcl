set def_file $::env(DEF)
set name_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set share_limit 2.0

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
set scale [$block getDbUnitsPerMicron]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::scale / $::scale}
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# hold buffers are those the repair names, and every delay cell off the clock
# tree, since synthesis and setup repair have no use for delay cells
set cell_area 0.0
set hold_area 0.0
set named 0
set delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {__(decap|fill|tap|tapvpwrvgnd|diode)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  set by_name [string match "$name_prefix*" [string map {\\ ""} [$inst getName]]]
  set by_master [expr {[regexp {__(dlygate|dlymetal)} $master_name] && ![drives_clock $inst]}]
  if {$by_name || $by_master} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr named $by_name
    incr delays [expr {$by_master && !$by_name}]
  }
}

set check_name hold_buffers
source [file join [file dirname [info script]] results.tcl]
if {$cell_area <= 0} {
  report area 0 "no standard cells in $def_file"
  finish
}
set share [expr {100.0 * $hold_area / $cell_area}]
report area [expr {$share < $share_limit}] [format "%.0f um2 in %d cells named %s* and %d other delay cells, %.2f%% of %.0f um2 of standard cells (under %g%%)" \
  $hold_area $named $name_prefix $delays $share $cell_area $share_limit]
finish
