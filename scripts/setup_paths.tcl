set def_file $::env(DEF)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)
set path_count 20

foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc plain {name} {
  string map {\\ ""} $name
}

# clock latency at a pin, midway between early and late, as the clock check takes it
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# cells of the enable trees of the gate copies
set enable_cells [dict create]
proc walk_enable {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      dict set ::enable_cells [plain [$inst getName]] 1
      walk_enable [[$inst getFirstOutput] getNet]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match gate_enable* [$inst getName]]} {
    dict set enable_cells [$inst getName] 1
    walk_enable [[$inst getFirstOutput] getNet]
  }
}

set report [open $report_file w]
puts $report "Worst setup paths at ss, functional mode"
puts $report [format "%4s %8s %-12s %9s %9s %8s %9s  %s" rank slack endpoint data enable share "gate-reg" endpoint]
set shown 0
set rank 0
set classes [dict create]
set beyond [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path_end endpoint]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^(RESET_B|SET_B)$} $pin_name]} {
    continue
  }
  if {[string match *dlclkp* $master]} {
    set class "gate enable"
  } elseif {[string match sky130_sram_* $master]} {
    set class "memory pin"
  } else {
    set class "register"
  }

  # data path from the launching clock pin, and the part of it in the enable trees
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set data [expr {[get_property [lindex $points end] arrival] - $start}]
  set enable 0.0
  set previous ""
  foreach point $points {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $point_pin direction] eq "output" &&
        [dict exists $enable_cells [plain [get_full_name [get_cells -of_objects $point_pin]]]]} {
      set enable [expr {$enable + $arrival - $previous}]
    }
    set previous $arrival
  }
  # the gate's clock against the mean of its registers
  set offset ""
  if {$class eq "gate enable"} {
    set gate_clock [latency [get_pins [get_full_name $cell]/CLK]]
    set register_times {}
    # through the leaf buffers that a copy may drive, to the registers
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] -filter "direction == input"]
    while {[llength $loads] > 0} {
      set next {}
      foreach load $loads {
        set load_cell [get_cells -of_objects $load]
        if {[regexp {__clkbuf_[0-9]+$} [get_property $load_cell ref_name]]} {
          lappend next {*}[get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $load_cell]/X]] -filter "direction == input"]
        } else {
          lappend register_times [latency $load]
        }
      }
      set loads $next
    }
    if {[llength $register_times] > 0} {
      set offset [format "%.3f" [expr {$gate_clock - [tcl::mathop::+ {*}$register_times] / [llength $register_times]}]]
    }
  }
  set slack [get_property $path_end slack]
  incr rank
  set row [format "%4d %8.3f %-12s %9.3f %9.3f %7.0f%% %9s  %s" $rank $slack $class $data $enable \
    [expr {100.0 * $enable / max($data, 1e-9)}] $offset [plain [get_full_name $pin]]]
  if {$shown < $path_count} {
    puts $report $row
    incr shown
    dict incr classes $class
  } elseif {![dict exists $classes $class] && ![dict exists $beyond $class]} {
    dict set beyond $class $row
  }
  if {$shown == $path_count && [dict size $classes] + [dict size $beyond] == 3} {
    break
  }
}
puts $report ""
dict for {class count} $classes {
  puts $report "$class: $count of $shown"
}
# the worst path of a class that the first rows leave out, among the 200 worst endpoints
dict for {class row} $beyond {
  puts $report "worst $class path beyond the first $shown:"
  puts $report $row
}
close $report
if {$shown < $path_count} {
  error "only $shown setup paths found"
}
puts "setup paths written to $report_file"
