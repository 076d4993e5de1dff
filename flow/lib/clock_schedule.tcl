# clock schedule: offset_ns,sinks,reason, with * as the only wildcard in sinks
proc read_clock_schedule {file} {
  set schedule {}
  set channel [open $file]
  set header ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header [lmap field $fields {string trim $field}]
      continue
    }
    set pattern [string map {[ \\[ ] \\] ? \\?} [string trim [lindex $fields 1]]]
    lappend schedule [list [string trim [lindex $fields 0]] $pattern]
  }
  close $channel
  return $schedule
}

# latency of the rising edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# register clock pins of a clock, without the clock gates and the memories
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc arrival_spread {pins clock} {
  set times [lsort -real [lmap pin $pins {clock_arrival $pin $clock}]]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

proc memory_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$name"]
      if {$pin ne "" && $clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc planned_offset {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  foreach entry $::schedule {
    if {[string match [lindex $entry 1] $name]} {
      return [lindex $entry 0]
    }
  }
  return 0.0
}

proc report_clocks {title} {
  puts "clock tree, $title"
  foreach clock $::clocks {
    lassign [arrival_spread [register_pins $clock] $clock] earliest mean latest
    puts [format "  %-8s registers %.3f to %.3f ns, mean %.3f, skew %.3f" $clock $earliest $latest $mean \
      [expr {$latest - $earliest}]]
    foreach pin [memory_clock_pins $clock] {
      set time [clock_arrival $pin $clock]
      puts [format "  %-8s %-55s %.3f ns, %+.3f from the mean, planned %+.2f" $clock \
        [string map {\\ ""} [get_full_name $pin]] $time [expr {$time - $mean}] [planned_offset $pin]]
    }
  }
}

