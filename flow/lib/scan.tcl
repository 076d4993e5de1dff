# sky130 names each scan flop after its plain twin with a leading s (dfrtp_2 and sdfrtp_2)
proc scan_twin {master} {
  if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${prefix}s$base"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the instance keeps its name and nets, and gains the scan pins
proc swap_scan_flops {enable_net} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half and down the east half, in bands, so that both ends of the chain face south
proc loop_order {insts band} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set keyed [lmap inst $insts {concat [flop_location $inst] [list $inst]}]
  set by_x [lsort -integer -index 0 $keyed]
  set middle [expr {[llength $by_x] / 2}]
  set order {}
  foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] direction {up down} {
    set rows {}
    foreach entry $half {
      lassign $entry x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend rows [list $row $key $inst]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows [lsort -integer -index 0 -[expr {$direction eq "up" ? "increasing" : "decreasing"}] $rows]
    foreach entry $rows {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# falling-edge flops lead, so that no rising-edge flop feeds one within a shift cycle
proc falling_first {insts} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[$inst findITerm CLK_N] ne "NULL"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  concat $falling $rising
}

# the cell or port that drives a net, looking through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# A flop samples an asynchronous input when its name marks a synchroniser's first stage,
# or when its data comes straight from an asynchronous port or from a flop outside its
# own chain. Both lists hold patterns.
proc samples_asynchronous {inst first_stages ports members} {
  set name [plain_name [$inst getName]]
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  lassign [net_source [$data getNet]] kind source
  if {$kind eq "port"} {
    foreach pattern $ports {
      if {[string match $pattern $source]} {
        return 1
      }
    }
  }
  if {$kind eq "inst" && [is_scan_flop $source] && ![dict exists $members [$source getName]]} {
    return 1
  }
  return 0
}

# A chain never ends on a flop that samples an asynchronous input, and it ends on a flop
# that the domain reset clears, so that scan_out is known from reset on.
proc end_away_from {insts first_stages ports} {
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  for {set last [expr {[llength $insts] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $insts $last]
    if {[$inst findITerm RESET_B] ne "NULL" && ![samples_asynchronous $inst $first_stages $ports $members]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: no flop of the chain has a reset and a synchronous input"
  }
  set tail [lindex $insts $last]
  concat [lreplace $insts $last $last] [list $tail]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan_q"]
    $q connect $net
  }
  return $net
}

# what held a scan output low goes once nothing reads it: the net, then each driver whose
# outputs all hang free, back through its inputs
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs $other
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach other [lsort -unique $inputs] {
        remove_dead_net $other
      }
    }
  }
}

proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

proc stitch_chain {scan_in scan_out insts} {
  set previous [port_net $scan_in]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  drive_port $scan_out $previous
  puts [format "scan: %-12s %6d flops to %s, ends on %s" $scan_in [llength $insts] $scan_out \
    [plain_name [[lindex $insts end] getName]]]
}

proc registers_of_clock {clock} {
  set block [ord::get_db_block]
  set insts {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}
