# Copies of clock gates, one for each compact group of the registers that a gate drives.
#
# A clock gate of the RTL drives every register of its enable, which may lie across
# the die; the tree below it then spans the die too and deepens every branch. Each copy
# takes the same clock, enable and scan enable as its gate and drives one group of
# registers from the group's centroid, so that the tree builder sees short gated nets
# and balances them as leaves of one tree above the gates.

# centre of an instance terminal, in database units
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits entries of {x y item} along their longer side until each part has at most
# max_size entries and spans at most max_span in x and in y. Cuts fall on multiples of
# max_size where they can, so that parts come out full.
proc split_groups {entries max_size max_span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $entries]
  if {$count <= 1 || ($count <= $max_size && $width <= $max_span && $height <= $max_span)} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set parts [expr {($count + $max_size - 1) / $max_size}]
  if {$parts >= 2} {
    set cut [expr {($parts / 2) * $max_size}]
  } else {
    set cut [expr {$count / 2}]
  }
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
    [split_groups [lrange $sorted $cut end] $max_size $max_span]
}

# the instance that drives a net, seen through buffers and inverters, or ""
proc clock_source_inst {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)} $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return ""
}

# Copies every clock gate of the given master pattern whose clock comes from the named
# root instance. Returns the number of copies made.
proc copy_clock_gates {root_inst_name gate_pattern copy_master_name max_size max_span} {
  set block [ord::get_db_block]
  set copy_master [[ord::get_db] findMaster $copy_master_name]
  if {$copy_master eq "NULL"} {
    error "no master $copy_master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source_inst [[$inst findITerm CLK] getNet]]
    if {$source ne "" && [$source getName] eq $root_inst_name} {
      lappend gates $inst
    }
  }
  set copies 0
  set largest 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set entries {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend entries [concat [iterm_centre $iterm] [list $iterm]]
      }
    }
    set largest [expr {max($largest, [llength $entries])}]
    if {[llength $entries] == 0} {
      continue
    }
    if {[$gate getMaster] ne $copy_master} {
      $gate swapMaster $copy_master
    }
    set groups [split_groups $entries $max_size $max_span]
    set inputs {}
    foreach pin {CLK GATE SCE} {
      lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set inst $gate
      } else {
        set name "[$gate getName]_copy$index"
        set inst [odb::dbInst_create $block $copy_master $name]
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        foreach {pin input_net} $inputs {
          set held [$input_net isDoNotTouch]
          $input_net setDoNotTouch 0
          [$inst findITerm $pin] connect $input_net
          $input_net setDoNotTouch $held
        }
        [$inst findITerm GCLK] connect $net
        foreach entry $group {
          set sink [lindex $entry 2]
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      $inst setLocation [expr {$x - [$copy_master getWidth] / 2}] [expr {$y - [$copy_master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates behind $root_inst_name: [llength $gates] gates, largest fanout $largest, $copies copies"
  return $copies
}
