source $::env(FLOW_DIR)/setup.tcl

# the routed database that the flow hands on, with its routing report
set stage $::env(ROUTED_STAGE)
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$report_dir/$stage.drc.rpt"}]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : [file join [file dirname [info script]] .. signoff pending]}]

set ::clock_tree_built 1
load_stage $stage {ss ff}
set_propagated_clock [all_clocks]

# open items of signoff/pending, keyed routed/ITEM
proc listed {item} {
  if {![file exists $::pending_file]} {
    return ""
  }
  set channel [open $::pending_file]
  set reason ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "routed/$item"} {
      set reason [string trim [string range $line [string length "routed/$item"] end]]
      break
    }
  }
  close $channel
  return $reason
}

set passed 0
set failed 0
set open 0
proc verdict {item ok text} {
  set reason [listed $item]
  if {$ok && $reason ne ""} {
    puts "FAIL $item: $text; it passes, so its row in signoff/pending must go"
    incr ::failed
  } elseif {$ok} {
    puts "PASS $item: $text"
    incr ::passed
  } elseif {$reason ne ""} {
    puts "OPEN $item: $text (listed: $reason)"
    incr ::open
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

# legal placement, macros included
set placement_errors [catch {check_placement} placement_message]
verdict placement [expr {!$placement_errors}] "check_placement [expr {$placement_errors ? $placement_message : {is clean}}]"

# both supplies in one piece and reaching every cell and macro
foreach supply {VPWR VGND} {
  set grid_errors [catch {check_power_grid -net $supply} grid_message]
  verdict supply/$supply [expr {!$grid_errors}] "$supply [expr {$grid_errors ? $grid_message : {is connected}}]"
}

# every signal net with a driver and a load carries wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] signal nets without wire [lrange $unrouted 0 4]"

# the router's own check of the last detailed routing
if {![file exists $drc_report]} {
  verdict drc 0 "no routing report at $drc_report"
} else {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  verdict drc [expr {$markers == 0}] "$markers router DRC markers in $drc_report"
}

# Setup and hold on the parasitics that the ECO stage extracted from this database as
# sign-off does. The router's own extraction read this layout 0.35 ns apart from them
# from one run to the next.
set spef_prefix [expr {[info exists ::env(SPEF_PREFIX)] ? $::env(SPEF_PREFIX) : "$build_dir/$stage"}]
set spef_files [list ss ${spef_prefix}_ss.spef ff ${spef_prefix}_ff.spef]
set missing [lmap file [dict values $spef_files] {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  verdict parasitics 0 "no parasitics of the stage: $missing"
} else {
  dict for {corner file} $spef_files {
    if {[file mtime $file] < [file mtime $build_dir/$stage.odb]} {
      verdict parasitics 0 "$file is older than $stage.odb"
    }
    read_spef -corner $corner $file
  }
}
foreach {item kind} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$kind -digits 3]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    verdict $item 0 "no slack in: $text"
    continue
  }
  verdict $item [expr {$slack >= 0.0}] "worst $kind slack $slack ns over ss and ff"
}

puts "routed: $passed passed, $failed failed, $open open"
if {$failed} {
  exit 1
}
