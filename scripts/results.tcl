# A failing item listed in signoff/pending as check/item is open, not failed,
# and a listed item that passes fails until its row is removed.
# PENDING_FILE replaces the list, so that the bad-input cases see raw verdicts
if {[info exists ::env(PENDING_FILE)]} {
  set results_pending_file $::env(PENDING_FILE)
} else {
  set results_pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]
}
set results_pending {}
set results_failed 0
set results_passed 0
set results_open 0

if {[file exists $results_pending_file]} {
  set channel [open $results_pending_file]
  foreach line [split [read $channel] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first : $key] < 0} {
      dict set results_pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $channel
}

proc report {name passed text} {
  set key $::check_name/$name
  set listed [dict exists $::results_pending $key]
  if {$passed && $listed} {
    puts "FAIL $name: $text; it passes, so its row in signoff/pending must go"
    incr ::results_failed
  } elseif {$passed} {
    puts "PASS $name: $text"
    incr ::results_passed
  } elseif {$listed} {
    puts "OPEN $name: $text (listed: [dict get $::results_pending $key])"
    incr ::results_open
  } else {
    puts "FAIL $name: $text"
    incr ::results_failed
  }
}

proc finish {} {
  set open [expr {$::results_open ? ", $::results_open open" : ""}]
  puts "$::check_name: $::results_passed passed, $::results_failed failed$open"
  exit [expr {$::results_failed ? 1 : 0}]
}
