proc plain {name} {
  string map {\\ ""} $name
}

proc is_flop {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}

proc passes_through {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc inverts {inst} {
  regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]
}

proc input_term {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return $iterm
}

# the output that drives a net: {inst pin} or {port name}
proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# the driver behind buffers and inverters, with the number of inversions
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "inst" || ![passes_through [lindex $driver 1]]} {
      return [list $driver $inversions]
    }
    set inst [lindex $driver 1]
    incr inversions [inverts $inst]
    set input [input_term $inst A]
    if {$input eq ""} {
      return [list {} $inversions]
    }
    set net [$input getNet]
  }
  return [list {} $inversions]
}

# the clock port at the root of a register's tree, through buffers, gates and the test mux
proc clock_of {inst} {
  set clock_pin [input_term $inst CLK]
  if {$clock_pin eq ""} {
    set clock_pin [input_term $inst CLK_N]
  }
  if {$clock_pin eq ""} {
    return ""
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [source_of $net] driver
    lassign $driver kind object pin
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return ""
    }
    set master [[$object getMaster] getName]
    if {[regexp {__s?dlclkp} $master]} {
      set net [[input_term $object CLK] getNet]
    } elseif {[regexp {__mux2_} $master]} {
      # the functional clock is on A0 of each root mux
      set net [[input_term $object A0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc synchroniser_first_stage {inst} {
  if {[regexp {(sync|reset)[^/]*\Wstage1\M} [plain [$inst getName]]]} {
    return 1
  }
  set data [input_term $inst D]
  if {$data eq ""} {
    return 0
  }
  lassign [source_of [$data getNet]] driver
  lassign $driver kind object
  if {$kind eq "port"} {
    return [string match rst_* $object]
  }
  if {$kind eq "inst" && [is_flop $object]} {
    return [expr {[clock_of $object] ne [clock_of $inst]}]
  }
  return 0
}

# each chain from its scan output back to its scan input: a dict of
# chain -> {members inversions faults}, members listed from the output end
proc trace_chains {count} {
  set block [ord::get_db_block]
  set ::chain_flops {}
  # spare flops stay off the chains until a metal-only change uses them
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
      dict set ::chain_flops [$inst getName] 0
    }
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    set inversions 0
    set faults {}
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $port eq ""} {
      dict set chains $chain [list {} 0 [list "no port scan_out\[$chain\]"]]
      continue
    }
    set net [$port getNet]
    while 1 {
      lassign [source_of $net] driver steps
      incr inversions $steps
      lassign $driver kind object
      if {$kind eq "port"} {
        if {$object ne "scan_in\[$chain\]"} {
          lappend faults "starts at $object"
        }
        break
      }
      if {$kind ne "inst" || ![is_flop $object]} {
        lappend faults "meets [expr {$kind eq {inst} ? [[$object getMaster] getName] : {no driver}}] after [llength $members] flops"
        break
      }
      if {[dict get $::chain_flops [$object getName]]} {
        lappend faults "passes [plain [$object getName]] twice"
        break
      }
      dict set ::chain_flops [$object getName] 1
      lappend members $object
      set scan_data [input_term $object SCD]
      if {$scan_data eq ""} {
        lappend faults "[plain [$object getName]] has no scan input"
        break
      }
      set net [$scan_data getNet]
    }
    if {![llength $members]} {
      lappend faults "holds no flop"
    }
    dict set chains $chain [list $members [expr {$inversions % 2}] $faults]
  }
  return $chains
}

proc write_chains {file chains clocks} {
  set channel [open $file w]
  puts $channel "# chain flops inverted clock"
  dict for {chain entry} $chains {
    lassign $entry members inverted
    puts $channel "$chain [llength $members] $inverted [lindex $clocks $chain]"
  }
  close $channel
}
