set def_file $::env(DEF)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set schedule_file $::env(SCHEDULE)

# targets at the slow corner, in ns
set insertion_min 3.0
set insertion_max 4.2
set skew_max 0.6
set offset_tolerance 0.15
set clocks {clk_core clk_fe clk_ro}

set check_name clock_tree
source [file join [file dirname [info script]] results.tcl]

proc plain {name} {
  string map {\\ ""} $name
}

# the schedule: offset_ns,sinks,reason with * as the only wildcard in sinks
proc read_schedule {file} {
  set channel [open $file]
  set rows {}
  set header ""
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header [lmap field $fields {string trim $field}]
      if {[lrange $header 0 2] ne {offset_ns sinks reason}} {
        error "$file: the first line must name the columns offset_ns,sinks,reason"
      }
      continue
    }
    set offset [string trim [lindex $fields 0]]
    set pattern [string trim [lindex $fields 1]]
    set reason [string trim [join [lrange $fields 2 end] ,]]
    if {![string is double -strict $offset] || $pattern eq "" || [llength [split $reason]] < 3} {
      error "$file: '$line' needs an offset in ns, a sink pattern and a reason"
    }
    lappend rows [list $offset [string map {\[ \\\[ \] \\\] ? \\? \\ \\\\} $pattern] $reason]
  }
  close $channel
  return $rows
}

if {[catch {read_schedule $schedule_file} schedule]} {
  report schedule 0 $schedule
  set schedule {}
}

# slow corner, with the memories' typical view
set libs [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]}]
set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]}]
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# latency of the rising edge at a pin, midway between early and late
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# sinks of each clock: register clock pins and the macros' clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin ne ""} {
        lappend macro_pins $pin
      }
    }
  }
}

set all_offsets {}
foreach clock $clocks {
  set scheduled {}
  set unscheduled {}
  set late {}
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach pin $macro_pins {
    if {$clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    if {[regexp {dlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [plain [get_full_name $pin]]
    set time [latency $pin]
    if {$time eq ""} {
      lappend late "$name has no arrival"
      continue
    }
    if {$time < $insertion_min || $time > $insertion_max} {
      lappend late [format "%s %.3f ns" $name $time]
    }
    set row ""
    foreach entry $schedule {
      if {[string match [lindex $entry 1] $name]} {
        set row $entry
        break
      }
    }
    if {$row eq ""} {
      lappend unscheduled [list $name $time]
    } else {
      lappend scheduled [list $name $time [lindex $row 0] [lindex $row 1]]
    }
  }
  if {![llength $sinks]} {
    report $clock/sinks 0 "no sink found"
    continue
  }
  report $clock/insertion [expr {![llength $late]}] \
    "[llength $late] of [llength $sinks] sinks outside $insertion_min to $insertion_max ns: [lrange $late 0 3]"

  set times [lsort -real [lmap entry $unscheduled {lindex $entry 1}]]
  if {![llength $times]} {
    report $clock/skew 0 "no unscheduled sink"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  report $clock/skew [expr {$skew <= $skew_max}] \
    [format "%.3f ns over %d unscheduled sinks (%.3f to %.3f, mean %.3f), at most %g" \
      $skew [llength $times] [lindex $times 0] [lindex $times end] $mean $skew_max]

  foreach entry $scheduled {
    lassign $entry name time offset pattern
    dict lappend all_offsets $pattern [list $name [expr {$time - $mean - $offset}]]
  }
}

# each scheduled offset against its plan, from the mean of its domain's unscheduled sinks
foreach entry $schedule {
  lassign $entry offset pattern reason
  if {![dict exists $all_offsets $pattern]} {
    report "offset/$pattern" 0 "the schedule's sinks match no clock sink"
    continue
  }
  set errors [dict get $all_offsets $pattern]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap error $errors {list [lindex $error 0] [expr {abs([lindex $error 1])}]}]] 0]
  report "offset/$pattern" [expr {[lindex $worst 1] <= $offset_tolerance}] \
    [format "%d sinks planned %+g ns, worst %s off by %.3f ns (within %g)" \
      [llength $errors] $offset [lindex $worst 0] [lindex $worst 1] $offset_tolerance]
}

finish
