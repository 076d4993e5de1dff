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
  loop_order_points [lmap inst $insts {concat [flop_location $inst] [list $inst]}] $band
}

# the same over entries of x, y and an item, giving the items
proc loop_order_points {keyed band} {
  if {[llength $keyed] < 2} {
    return [lmap entry $keyed {lindex $entry 2}]
  }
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

# buffers, inverters and the delay cells of hold repair, all with input A
proc is_repeater {inst} {
  regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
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
    if {![is_repeater $driver]} {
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

# Scan nets may be held from repair, so the hold is lifted on both nets while a pin or
# port moves.
proc reconnect_pin {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# flops from scan_in on, traced back from scan_out
proc chain_members {chain} {
  set block [ord::get_db_block]
  set members {}
  set seen {}
  lassign [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source
  while {$kind eq "inst"} {
    if {![is_scan_flop $source] || [dict exists $seen [$source getName]]} {
      error "scan: chain $chain broken at [plain_name [$source getName]]"
    }
    dict set seen [$source getName] 1
    lappend members $source
    lassign [net_source [[$source findITerm SCD] getNet]] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    error "scan: chain $chain does not start at scan_in\[$chain\]"
  }
  lreverse $members
}

proc leaf_crossings {insts} {
  set count 0
  foreach inst [lrange $insts 0 end-1] next [lrange $insts 1 end] {
    if {[[[clock_pin $inst] getNet] getId] != [[[clock_pin $next] getNet] getId]} {
      incr count
    }
  }
  return $count
}

proc link_length {insts} {
  set length 0
  foreach inst [lrange $insts 0 end-1] next [lrange $insts 1 end] {
    lassign [flop_location $inst] x0 y0
    lassign [flop_location $next] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  microns $length
}

proc point_distance {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

# nearest neighbour first, both ends kept
proc nearest_order {points} {
  if {[llength $points] < 4} {
    return $points
  }
  set path [list [lindex $points 0]]
  set left [lrange $points 1 end-1]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set length [point_distance [lindex $path end] $point]
      if {$best_distance < 0 || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend path [lindex $points end]
}

# 2-opt, both ends kept
proc shorten_path {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set shortened 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path $i+1]
        set c [lindex $path $j]
        set d [lindex $path $j+1]
        if {[point_distance $a $c] + [point_distance $b $d] < [point_distance $a $b] + [point_distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          set shortened 1
        }
      }
    }
    if {!$shortened} {
      break
    }
  }
  return $path
}

# items of x, y and item entries, in a short path between two points
proc path_between {from points to {seed given}} {
  set path [concat [list [concat $from [list {}]]] $points [list [concat $to [list {}]]]]
  if {$seed eq "nearest"} {
    set path [nearest_order $path]
  }
  lmap entry [lrange [shorten_path $path] 1 end-1] {lindex $entry 2}
}

proc flop_centroid {insts} {
  set locations [lmap inst $insts {flop_location $inst}]
  set count [llength $locations]
  list [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / $count}]
}

# Flops are grouped by the net at their clock pin, falling-edge groups first. The groups
# follow the loop by centroid, shortened between the ports, and the chain ends in the group
# nearest scan_out that holds a flop fit to end it. Each group is walked in a short path
# from the last flop towards the next group.
proc leaf_order {insts scan_in scan_out band first_stages ports} {
  set groups [dict create]
  foreach inst $insts {
    set pin [clock_pin $inst]
    dict lappend groups [list [[$pin getMTerm] getName] [[$pin getNet] getName]] $inst
  }
  set points {}
  dict for {key flops} $groups {
    lappend points [concat [flop_centroid $flops] [list $key]]
  }
  set falling {}
  set rising {}
  foreach key [loop_order_points $points $band] {
    if {[lindex $key 0] eq "CLK_N"} {
      lappend falling $key
    } else {
      lappend rising $key
    }
  }

  # last group and last flop
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  set end_flop ""
  set end_distance -1
  foreach key $rising {
    foreach inst [dict get $groups $key] {
      if {[$inst findITerm RESET_B] eq "NULL" || [samples_asynchronous $inst $first_stages $ports $members]} {
        continue
      }
      set length [point_distance [flop_location $inst] $scan_out]
      if {$end_distance < 0 || $length < $end_distance} {
        set end_flop $inst
        set end_key $key
        set end_distance $length
      }
    }
  }

  set centroids [dict create]
  foreach point $points {
    dict set centroids [lindex $point 2] [lrange $point 0 1]
  }
  set keyed [lmap key $falling {concat [dict get $centroids $key] [list $key]}]
  set after [expr {[llength $rising] ? [dict get $centroids [lindex $rising 0]] : $scan_out}]
  set falling [path_between $scan_in $keyed $after]
  set before [expr {[llength $falling] ? [dict get $centroids [lindex $falling end]] : $scan_in}]
  if {$end_flop ne ""} {
    set keyed [lmap key $rising {if {$key eq $end_key} continue; concat [dict get $centroids $key] [list $key]}]
    set rising [concat [path_between $before $keyed [dict get $centroids $end_key]] [list $end_key]]
  } else {
    set keyed [lmap key $rising {concat [dict get $centroids $key] [list $key]}]
    set rising [path_between $before $keyed $scan_out]
  }

  set order {}
  set from $scan_in
  set keys [concat $falling $rising]
  foreach key $keys next [lrange $keys 1 end] {
    set flops [dict get $groups $key]
    if {$end_flop ne "" && $key eq $end_key} {
      set keyed [lmap inst $flops {if {$inst eq $end_flop} continue; concat [flop_location $inst] [list $inst]}]
      set path [concat [path_between $from $keyed [flop_location $end_flop] nearest] [list $end_flop]]
    } else {
      set to [expr {$next eq "" ? $scan_out : [dict get $centroids $next]}]
      set path [path_between $from [lmap inst $flops {concat [flop_location $inst] [list $inst]}] $to nearest]
    }
    set from [flop_location [lindex $path end]]
    lappend order {*}$path
  }
  end_away_from $order $first_stages $ports
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a lone plain buffer at a port stays with it
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Once a scan net feeds nothing, its repeater goes, and so on back towards the flop.
# The net is given by name, since an earlier removal may have taken it already.
proc remove_dead_repeaters {name} {
  set block [ord::get_db_block]
  set removed 0
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_repeater $driver] || [$driver isDoNotTouch]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy [$block findNet $name]
    incr removed
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
  }
  return $removed
}

proc rewire_chain {chain insts} {
  set block [ord::get_db_block]
  set previous [port_net scan_in\[$chain\]]
  set buffer [port_buffer $previous]
  if {$buffer ne ""} {
    set previous [[$buffer getFirstOutput] getNet]
  }
  set old_nets {}
  foreach inst $insts {
    set pin [$inst findITerm SCD]
    set old [$pin getNet]
    if {$old eq "NULL" || [$old getId] != [$previous getId]} {
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
      }
      reconnect_pin $pin $previous
    }
    set previous [q_net $inst]
  }

  set pin [$block findBTerm scan_out\[$chain\]]
  set buffer [port_buffer [$pin getNet]]
  if {$buffer ne ""} {
    set pin [$buffer findITerm A]
  }
  set old [$pin getNet]
  if {[$old getId] != [$previous getId]} {
    lappend old_nets [$old getName]
    reconnect_pin $pin $previous
  }

  set removed 0
  foreach name [lsort -unique $old_nets] {
    incr removed [remove_dead_repeaters $name]
  }
  return $removed
}

# Neighbours in a chain on different clock leaves see the skew between the leaves in the
# shift path, which hold repair then pads, so each chain is put in leaf order once the
# trees stand. A chain keeps its flops, ports and end rules.
proc restitch_by_leaf {chain_count band first_stages ports} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [chain_members $chain]
    set order [leaf_order $members [port_location scan_in\[$chain\]] [port_location scan_out\[$chain\]] \
      $band $first_stages $ports]
    set removed [rewire_chain $chain $order]
    puts [format "scan: chain %d, %d flops, %d links across clock nets before and %d after, %.0f um to %.0f um, %d repeaters removed" \
      $chain [llength $order] [leaf_crossings $members] [leaf_crossings $order] [link_length $members] [link_length $order] $removed]
  }
}
