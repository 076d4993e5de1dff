source $::env(FLOW_DIR)/setup.tcl

set corner $::env(CORNER)
set step $::env(STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set view_name ${design}_[dict get $corner_names $corner]
set liberty_file [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$handoff_dir/$view_name.lib"}]
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "$handoff_dir/${design}_func.sdc"}]
set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$handoff_dir/$design.lef"}]
set flat_file $work_dir/flat_$corner.txt
set wrapper_netlist $work_dir/wrapper.v

# The model's tables and the wrapper's ideal port wires move a port slack by a few
# picoseconds. The tolerance is the hold uncertainty of the constraints, because a gap
# that large would use up the whole hold margin of a port.
set tolerance 0.05

set check_name liberty_views
source [file join [file dirname [info script]] results.tcl]

proc slack {port kind} {
  set value [get_property $port slack_$kind]
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc signal_ports {} {
  lmap port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set port
  }
}

file mkdir $work_dir
set base_sdc $work_dir/func_base_$corner.sdc
set budget_sdc $work_dir/func_ports_$corner.sdc

proc read_constraints {file} {
  set failed [catch {with_output_to_variable messages {read_sdc $file}} text]
  set flagged [lsearch -all -inline -regexp [split $messages \n] {(?i)^\s*\[?\s*(warning|error)\M}]
  if {$failed} {
    lappend flagged $text
  }
  return $flagged
}

if {$step eq "flat"} {
  read_timing_views $corner
  read_db $::env(ODB)
  read_spef $handoff_dir/$view_name.spef

  # The hand-off budgets count from the clock pin of a register inside the block, which
  # credits the flat block with clock reconvergence that no model at its pins can have.
  # The reset bounds leave out the capture latency, which the model folds into its reset
  # arcs. Both sides are therefore timed under one set of budgets at the clock ports.
  set source [open $mode_sdc]
  set text [read $source]
  close $source
  set base {}
  set budgets {}
  set resets {}
  set unparsed {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[regexp {\\\n$} $command] || ![info complete $command]} {
      continue
    }
    set body [string trim [regsub -all {\\\n\s*} $command " "]]
    set command ""
    if {[regexp {^current_design } $body]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $body]} {
      if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $body -> command_name direction delay options reference targets]} {
        lappend budgets [list $command_name $direction $delay $options $reference $targets]
      } else {
        lappend unparsed $body
      }
      continue
    }
    if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) (\S+)$} $body -> from limit]
        && ![regexp {get_(clocks|pins|cells)|-to |-through } $from]} {
      set ports [lmap {match name} [regexp -all -inline {get_ports \{?([^\}\]\s]+)\}?} $from] {set name}]
      if {![llength $ports]} {
        lappend unparsed $body
        continue
      }
      foreach port $ports {
        lappend resets [list $port $limit]
      }
      continue
    }
    lappend base $body
  }
  if {[llength $unparsed]} {
    report $corner/constraints 0 "[llength $unparsed] port constraints not understood: [lrange $unparsed 0 1]"
    finish
  }
  set channel [open $base_sdc w]
  puts $channel [join $base \n]
  close $channel
  set flagged [read_constraints $base_sdc]
  if {[llength $flagged]} {
    report $corner/constraints 0 "the clocks and environment of [file tail $mode_sdc] did not read: [lrange $flagged 0 3]"
    finish
  }

  # Each budget moves onto the clock port by the latency of its reference register at
  # this corner, late for launch and early for capture at setup, the other way round at
  # hold, as the flat analysis took it.
  set lines {}
  foreach budget $budgets {
    lassign $budget command_name direction delay options reference targets
    set edge [expr {[regexp {(^|\s)-clock_fall(\s|$)} $options] ? "fall" : "rise"}]
    set pin [get_pins $reference]
    set kinds {}
    foreach kind {min max} {
      if {[regexp "(^|\\s)-${kind}(\\s|\$)" $options]} {
        lappend kinds $kind
      }
    }
    if {![llength $kinds]} {
      set kinds {min max}
    }
    foreach kind $kinds {
      set other [expr {$kind eq "max" ? "min" : "max"}]
      set plain [string trim [regsub -all {(^|\s)-(min|max)(?=\s|$)} $options ""]]
      if {$direction eq "input"} {
        set moved_delay [expr {$delay + [get_property $pin arrival_${kind}_$edge]}]
      } else {
        set moved_delay [expr {$delay - [get_property $pin arrival_${other}_$edge]}]
      }
      lappend lines [format "%s %.4f %s -%s %s" $command_name $moved_delay $plain $kind $targets]
    }
  }

  # Each reset port takes an input delay of 0 against the clock of the registers that it
  # reaches in place of its bound, which must equal the period of that clock.
  set register_clocks {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -data_pins] {
      dict lappend register_clocks [get_full_name $pin] [get_full_name $clock]
    }
  }
  foreach reset $resets {
    lassign $reset port limit
    set clocks {}
    foreach path [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $register_clocks $endpoint]} {
        lappend clocks {*}[dict get $register_clocks $endpoint]
      } else {
        lappend clocks "unclocked $endpoint"
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [string match "unclocked *" [lindex $clocks 0]]} {
      report $corner/constraints 0 "the reset port $port reaches registers of [llength $clocks] clocks ([join $clocks {, }])"
      finish
    }
    set clock [lindex $clocks 0]
    set period [get_property [get_clocks $clock] period]
    if {abs($period - $limit) > 1e-4} {
      report $corner/constraints 0 "the reset port $port is bounded by [format %g $limit] ns, not by the [format %g $period] ns period of $clock"
      finish
    }
    lappend lines [format "set_input_delay 0.0000 -clock \[get_clocks {%s}\] \[get_ports {%s}\]" $clock $port]
  }
  set channel [open $budget_sdc w]
  puts $channel [join $lines \n]
  close $channel
  set flagged [read_constraints $budget_sdc]
  if {[llength $flagged]} {
    report $corner/constraints 0 "the port budgets did not read on the flat block: [lrange $flagged 0 3]"
    finish
  }
  puts "liberty_views: [llength $budgets] port budgets moved onto the clock ports, [llength $resets] reset bounds timed from their clocks"

  # port slacks of the routed block
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set channel [open $flat_file w]
  set worst {setup {} hold {}}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set setup [slack $port max]
    set hold [slack $port min]
    puts $channel [list $name $setup $hold]
    foreach kind {setup hold} value [list $setup $hold] {
      if {$value ne "" && ([dict get $worst $kind] eq "" || $value < [lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $value $name]
      }
    }
  }
  close $channel
  puts [format "liberty_views: flat block at %s, worst port slack %.3f ns setup (%s), %.3f ns hold (%s)" \
    $corner {*}[dict get $worst setup] {*}[dict get $worst hold]]

  # one instance of the block's model, with the block's ports
  set buses {}
  set directions {}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    dict set directions [regsub {\[\d+\]$} $name ""] [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set channel [open $wrapper_netlist w]
  puts $channel "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
        report $corner/wrapper 0 "the bus $name has the bits [lindex $bits 0] to [lindex $bits end] with gaps"
        finish
      }
      puts $channel "  $direction \[[lindex $bits end]:0\] $name;"
    } else {
      puts $channel "  $direction $name;"
    }
  }
  puts $channel "  $design u_block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "liberty_views: [llength [signal_ports]] ports of the flat block at $corner written"
  exit 0
}

# the block as the Liberty cell of its view
read_cell_views
read_lef $lef_file
read_timing_views $corner
read_liberty $liberty_file
read_verilog $wrapper_netlist
set link_error [catch {with_output_to_variable link_messages {link_design ${design}_wrapper}} link_text]
set messages [lsearch -all -inline -regexp [split $link_messages \n] {(?i)^\s*\[?\s*(warning|error)\M}]
if {$link_error || [llength $messages]} {
  report $corner/wrapper 0 "the wrapper did not link: [lrange [concat $messages [list $link_text]] 0 3]"
  finish
}
set messages [concat [read_constraints $base_sdc] [read_constraints $budget_sdc]]
if {[llength $messages]} {
  report $corner/wrapper 0 "the wrapper did not take the port constraints of the flat block: [lrange $messages 0 3]"
  finish
}
report $corner/wrapper 1 "[file tail $liberty_file] linked in the wrapper and took the port constraints of the flat block"

set flat {}
set channel [open $flat_file]
while {[gets $channel line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $channel

# port slacks of the flat block against those of the model, by bus
set rows {}
set worst {setup {0.0 {}} hold {0.0 {}}}
set one_sided {}
set groups {}
set unconstrained {}
foreach port [signal_ports] {
  set name [get_full_name $port]
  if {![dict exists $flat $name]} {
    continue
  }
  set group [regsub {\[\d+\]$} $name ""]
  lassign [dict get $flat $name] flat_setup flat_hold
  set model_setup [slack $port max]
  set model_hold [slack $port min]
  lappend rows [list $name $flat_setup $model_setup $flat_hold $model_hold]
  if {"$flat_setup$flat_hold$model_setup$model_hold" eq ""} {
    lappend unconstrained $name
    continue
  }
  foreach kind {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    if {$flat_value eq "" && $model_value eq ""} {
      continue
    }
    if {$flat_value eq "" || $model_value eq ""} {
      lappend one_sided "$name $kind flat [expr {$flat_value eq {} ? {none} : $flat_value}] model [expr {$model_value eq {} ? {none} : $model_value}]"
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $name]
    }
    dict update groups $kind/$group entry {
      if {![info exists entry]} {
        set entry {0 0 0.0 {}}
      }
      lassign $entry count over largest at
      incr count
      if {abs($difference) > $tolerance} {
        incr over
      }
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set at [format "%s (flat %.3f, model %.3f)" $name $flat_value $model_value]
      }
      set entry [list $count $over $largest $at]
    }
  }
}
set block_ports [lmap port [get_ports *] {get_full_name $port}]
set model_pins [lmap pin [get_pins u_block/*] {regsub {^u_block/} [get_full_name $pin] ""}]
set missing {}
foreach name [lsort -unique [concat [dict keys $flat] $block_ports]] {
  if {$name ni $model_pins} {
    lappend missing $name
  }
}
set extra {}
foreach name $model_pins {
  if {$name ni $block_ports} {
    lappend extra $name
  }
}

set channel [open $work_dir/ports_$corner.txt w]
puts $channel "# port, setup slack flat and model, hold slack flat and model (ns)"
foreach row [lsort -index 0 $rows] {
  puts $channel $row
}
close $channel

report $corner/ports [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $rows] of [dict size $flat] signal ports of the flat block compared, [llength $model_pins] pins on the model, [llength $missing] on the flat block only[expr {[llength $missing] ? " ([lrange $missing 0 3])" : ""}], [llength $extra] on the model only[expr {[llength $extra] ? " ([lrange $extra 0 3])" : ""}], [llength $unconstrained] without slack on either side ([join $unconstrained {, }])"
report $corner/coverage [expr {![llength $one_sided]}] \
  "[llength $one_sided] port checks with a slack on one side only[expr {[llength $one_sided] ? ": [join [lrange $one_sided 0 3] {, }]" : ""}]"
foreach kind {setup hold} {
  foreach item [lsort [dict keys $groups $kind/*]] {
    lassign [dict get $groups $item] count over largest at
    report $corner/$item [expr {!$over}] \
      [format "%d of %d ports differ by more than %.2f ns, largest %+.3f ns at %s" $over $count $tolerance $largest $at]
  }
}
puts [format "liberty_views: worst difference at %s %+.3f ns setup (%s), %+.3f ns hold (%s); the memories have typical views only, so slacks through them are estimates" \
  $corner {*}[dict get $worst setup] {*}[dict get $worst hold]]
finish
