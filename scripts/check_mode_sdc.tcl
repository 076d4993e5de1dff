source $::env(FLOW_DIR)/setup.tcl

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "$handoff_dir/${design}_$mode.sdc"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$handoff_dir/$design.v"}]
set log_file [expr {[info exists ::env(LOG)] ? $::env(LOG) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]

# the commands of the SDC format, and the Tcl that write_sdc puts around them
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  create_voltage_area current_design current_instance get_cells get_clocks get_lib_cells
  get_lib_pins get_libs get_nets get_pins get_ports group_path sdc_version set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
  set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_porosity
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
  set_units set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
  expr list set
}

set check_name mode_sdc
source [file join [file dirname [info script]] results.tcl]

if {![file exists $mode_sdc] || ![file exists $netlist]} {
  report $mode/inputs 0 "missing [expr {[file exists $mode_sdc] ? $netlist : $mode_sdc}]"
  finish
}
set channel [open $mode_sdc]
set text [read $channel]
close $channel

# the text: one command at a time, with the commands that it substitutes
set paths {}
set sources {}
set unknown {}
set folders [lmap folder [glob -nocomplain -type d -directory $root -tails *] {regsub -all {\W} $folder {\\&}}]
set folder_pattern [format {(^|[\s\{"'\[])(\.\.?/)*(%s)/} [join [concat $folders build] |]]
set command ""
set line_number 0
foreach line [split $text \n] {
  incr line_number
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set body [string trim [regsub -all {\\\n\s*} $command " "]]
  set command ""
  if {[string first $root $body] >= 0 || [regexp {(^|[\s\{"'\[])/[A-Za-z0-9_.-]+/} $body]
      || [regexp $folder_pattern $body] || [regexp {\$(::)?env\(} $body]} {
    lappend paths "line $line_number: [string range $body 0 80]"
  }
  if {$body eq "" || [string index $body 0] eq "#"} {
    continue
  }
  set first ""
  regexp {^([^\s\[\]\{\}]+)} $body -> first
  if {$first eq "source"} {
    lappend sources "line $line_number: [string range $body 0 80]"
  }
  foreach name [concat [list $first] [lmap {match name} [regexp -all -inline {\[\s*([A-Za-z_:][A-Za-z0-9_:]*)} $body] {set name}]] {
    if {$name ni $sdc_commands} {
      dict lappend unknown $name $line_number
    }
  }
}
report $mode/paths [expr {![llength $paths]}] \
  "file paths of the project or the machine: [llength $paths][expr {[llength $paths] ? " ([join [lrange $paths 0 2] {; }])" : ""}]"
report $mode/source [expr {![llength $sources]}] \
  "source commands: [llength $sources][expr {[llength $sources] ? " ([join [lrange $sources 0 2] {; }])" : ""}]"
report $mode/procedures [expr {![dict size $unknown]}] \
  "commands outside the SDC format: [dict size $unknown][expr {[dict size $unknown] ? " ([join [lmap {name lines} $unknown {format {%s (line %s)} $name [lindex $lines 0]}] {, }])" : ""}]"

# the delivered netlist with the cell and memory views, then the constraints
read_cell_views
read_timing_views ss
read_verilog $netlist
set link_error [catch {with_output_to_variable link_messages {link_design $design}} link_text]
set flagged [lsearch -all -inline -regexp [split $link_messages \n] {(?i)^\s*\[?\s*(warning|error)\M}]
report $mode/netlist [expr {!$link_error && ![llength $flagged]}] \
  "[file tail $netlist] linked as $design[expr {$link_error || [llength $flagged] ? ": [lrange [concat $flagged [list $link_text]] 0 3]" : ""}]"
if {$link_error} {
  finish
}
set read_error [catch {with_output_to_variable sdc_messages {read_sdc $mode_sdc}} sdc_text]
set timing_error [catch {with_output_to_variable timing_messages {report_worst_slack -max; report_worst_slack -min}} timing_text]
set log "$sdc_messages\n$timing_messages"
if {$read_error} {
  append log "\n$sdc_text"
}
if {$timing_error} {
  append log "\n$timing_text"
}
if {$log_file ne ""} {
  set channel [open $log_file w]
  puts $channel $log
  close $channel
}
set flagged [lsearch -all -inline -regexp [split $log \n] {(?i)^\s*\[?\s*(warning|error)\M}]
report $mode/read [expr {![llength $flagged] && !$read_error && !$timing_error}] \
  "[file tail $mode_sdc] read on [file tail $netlist] with [llength $flagged] warning and error lines[expr {[llength $flagged] ? ": [join [lrange $flagged 0 3] {; }]" : ""}]"
finish
