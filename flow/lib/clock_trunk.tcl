# Planned clock tree: gate copies and leaf drivers at the sinks, taps over them, levels
# of inverters up to the root, and repeaters on long links, all kept off the memories.
# Positions are in database units.

proc clock_blockages {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set ::trunk_blockages $boxes
}

proc is_blocked {x y} {
  foreach box $::trunk_blockages {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}
}

# nearest free point, searched on rings of growing size
proc free_point {x y} {
  set step [dbu 5]
  for {set ring 0} {$ring < 100} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {![is_blocked $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error "no free point near [microns $x] [microns $y]"
}

# shortest path on a coarse grid around the memories, as the router will take it
proc grid_path {x0 y0 x1 y1} {
  set pitch $::trunk_grid
  set core [[ord::get_db_block] getCoreArea]
  set ox [$core xMin]
  set oy [$core yMin]
  set columns [expr {([$core xMax] - $ox) / $pitch + 1}]
  set rows [expr {([$core yMax] - $oy) / $pitch + 1}]
  set start [list [expr {($x0 - $ox) / $pitch}] [expr {($y0 - $oy) / $pitch}]]
  set goal [list [expr {($x1 - $ox) / $pitch}] [expr {($y1 - $oy) / $pitch}]]
  array set from [list $start none]
  set frontier [list $start]
  while {[llength $frontier] > 0 && ![info exists from($goal)]} {
    set next {}
    foreach cell $frontier {
      lassign $cell cx cy
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set nx [expr {$cx + $dx}]
        set ny [expr {$cy + $dy}]
        if {$nx < 0 || $ny < 0 || $nx >= $columns || $ny >= $rows || [info exists from([list $nx $ny])]} {
          continue
        }
        set point [list [expr {$ox + $nx * $pitch + $pitch / 2}] [expr {$oy + $ny * $pitch + $pitch / 2}]]
        if {[list $nx $ny] ne $goal && [is_blocked {*}$point]} {
          continue
        }
        set from([list $nx $ny]) $cell
        lappend next [list $nx $ny]
      }
    }
    set frontier $next
  }
  if {![info exists from($goal)]} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  set path {}
  set cell $goal
  while {$cell ne "none"} {
    lassign $cell cx cy
    set path [linsert $path 0 [list [expr {$ox + $cx * $pitch + $pitch / 2}] [expr {$oy + $cy * $pitch + $pitch / 2}]]]
    set cell $from($cell)
  }
  lset path 0 [list $x0 $y0]
  lset path end [list $x1 $y1]
  return $path
}

proc path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    incr length [expr {abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# points every spacing along a path
proc path_stops {path spacing} {
  set stops {}
  set travelled 0
  set next $spacing
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$travelled + $length >= $next} {
      set part [expr {double($next - $travelled) / max($length, 1)}]
      lappend stops [list [expr {round($ax + ($bx - $ax) * $part)}] [expr {round($ay + ($by - $ay) * $part)}]]
      incr next $spacing
    }
    incr travelled $length
  }
  return $stops
}

# a cell of the tree at the nearest free point, driving a clock net of its own
proc trunk_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_point $x $y] fx fy
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst getFirstOutput] connect $net
  lappend ::trunk_insts $name
  return $inst
}

# The input pin of a child behind repeaters from the parent's position. A link longer
# than the launch length starts with a buffer beside the parent, whose small input keeps
# the parent's net light, and goes on through inverters at most a pitch apart. Their
# count has the given parity, which may take one stretch more.
proc trunk_link {px py child {parity 0}} {
  lassign $child cx cy iterm
  set path [grid_path $px $py $cx $cy]
  set length [path_length $path]
  if {$length <= $::trunk_launch && $parity == 0} {
    return $iterm
  }
  if {$length <= $::trunk_launch} {
    set masters [list $::trunk_inverter]
    set stops [list [list $px $py]]
  } else {
    set stretches [expr {max(1, int(ceil(double($length) / $::trunk_pitch)))}]
    if {($stretches - 1) % 2 != $parity} {
      incr stretches
    }
    set stops [list [list $px $py] {*}[lrange [path_stops $path [expr {$length / $stretches + 1}]] 0 [expr {$stretches - 2}]]]
    set masters [concat [list $::trunk_buffer] [lrepeat [expr {$stretches - 1}] $::trunk_inverter]]
  }
  set input $iterm
  foreach stop [lreverse $stops] master [lreverse $masters] {
    set repeater [trunk_cell ${::trunk_prefix}_repeater_[incr ::trunk_count] $master {*}$stop]
    $input disconnect
    $input connect [[$repeater getFirstOutput] getNet]
    set input [$repeater findITerm A]
  }
  return $input
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_centre {group} {
  list [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}] \
    [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
}

# input pins on a net as items of x, y and pin
proc clock_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list {*}[iterm_location $iterm] $iterm] : [continue]}}
}

# Groups of items, split at the median of their wider spread until each has at most
# count items within the given half perimeter.
proc sink_groups {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $count && $width + $height <= $span)} {
    return [list $items]
  }
  set groups {}
  foreach half [split_at_median $items] {
    lappend groups {*}[sink_groups $half $count $span]
  }
  return $groups
}

# input capacitance of a pin in pF, by its master's Liberty view
proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_caps($key)]} {
    set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::pin_caps($key)
}

proc union_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

# Groups whose load, pins and wire, stays within a limit in pF. The wire of a group is
# its spanning tree times the capacitance per um. The items are first cut at the median
# into chunks of at most 48 within 600 um; in each chunk the closest pairs are joined
# first, as for a spanning tree, wherever the joined group still fits.
proc load_groups {items limit wire_per_um} {
  set groups {}
  foreach chunk [sink_groups $items 48 [dbu 600]] {
    set count [llength $chunk]
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $chunk $i] xi yi
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $chunk $j] xj yj
        lappend edges [list [expr {abs($xi - $xj) + abs($yi - $yj)}] $i $j]
      }
    }
    set parents {}
    set loads {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parents $i
      lappend loads [pin_capacitance [lindex $chunk $i 2]]
    }
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge length i j
      set a [union_root $parents $i]
      set b [union_root $parents $j]
      if {$a == $b} {
        continue
      }
      set joined [expr {[lindex $loads $a] + [lindex $loads $b] + $wire_per_um * [microns $length]}]
      if {$joined <= $limit} {
        lset parents $b $a
        lset loads $a $joined
      }
    }
    set members [dict create]
    for {set i 0} {$i < $count} {incr i} {
      dict lappend members [union_root $parents $i] [lindex $chunk $i]
    }
    lappend groups {*}[dict values $members]
  }
  return $groups
}

# Load of a group in pF: its pins and its spanning tree of wire.
proc group_load {group} {
  set load 0.0
  foreach item $group {
    set load [expr {$load + [pin_capacitance [lindex $item 2]]}]
  }
  set count [llength $group]
  set reached [lrepeat $count 0]
  set distance [lrepeat $count Inf]
  lset distance 0 0
  set length 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset reached $best 1
    set length [expr {$length + [lindex $distance $best]}]
    lassign [lindex $group $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $group $i] x y
      set span [expr {abs($x - $bx) + abs($y - $by)}]
      if {![lindex $reached $i] && $span < [lindex $distance $i]} {
        lset distance $i $span
      }
    }
  }
  expr {$load + $::wire_per_um * [microns $length]}
}

# The smallest master whose load limit takes the load. Sizes are pairs of master and
# limit in pF, and the last master stands alone and takes any load.
proc sized_master {sizes load} {
  foreach {master limit} $sizes {
    if {$limit eq "" || $load <= $limit} {
      return $master
    }
  }
}

# a driver at the centre of each group; returns items for the level above
proc group_drivers {groups master prefix} {
  set items {}
  foreach group $groups {
    set driver [trunk_cell ${prefix}_[incr ::trunk_count] [sized_master $master [group_load $group]] {*}[group_centre $group]]
    set net [[$driver getFirstOutput] getNet]
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    lassign [$driver getLocation] dx dy
    lappend items [list $dx $dy [$driver findITerm A]]
  }
  return $items
}

# Copies of a clock gate. Registers within the leaf reach of the root go behind leaf
# buffers, grouped within the leaf load, and the leaves behind copies within the copy
# load; farther registers hang on copies straight, within the direct load. Every copy
# takes the gate's own clock and enable nets, and the scan enable from the nearest of
# the given drivers (items of x, y and net), and stands at the centre of its group; the
# gate keeps the first group. Returns the gate and its copies, each with the kind of
# its loads: "two" for leaves, empty for registers.
proc copy_clock_gate {gate settings scan_enables} {
  dict with settings {}
  set block [ord::get_db_block]
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads [clock_loads $gate_net]
  if {[llength $loads] == 0} {
    return [list [list $gate ""]]
  }
  foreach item $loads {
    [lindex $item 2] disconnect
  }
  set near {}
  set far {}
  foreach group [load_groups $loads $leaf_load $::wire_per_um] {
    lassign [group_centre $group] gx gy
    if {abs($gx - $root_x) + abs($gy - $root_y) <= $leaf_reach} {
      lappend near $group
    } else {
      lappend far {*}$group
    }
  }
  set copy_groups {}
  if {[llength $near] > 0} {
    set leaves [group_drivers $near $leaf_sizes core_gate_leaf]
    foreach group [load_groups $leaves $copy_load $::wire_per_um] {
      lappend copy_groups [list two $copy_sizes $group]
    }
  }
  if {[llength $far] > 0} {
    foreach group [load_groups $far $direct_load $::wire_per_um] {
      lappend copy_groups [list "" $direct_sizes $group]
    }
  }
  set members {}
  foreach entry $copy_groups {
    lassign $entry kind sizes group
    lassign [free_point {*}[group_centre $group]] x y
    set master [[ord::get_db] findMaster [sized_master $sizes [group_load $group]]]
    if {[llength $members] == 0} {
      $gate swapMaster $master
      $gate setLocation $x $y
      set member $gate
      set net $gate_net
    } else {
      set member [odb::dbInst_create $block $master "[$gate getName]_copy[llength $members]"]
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      # the scan enable tree is held from repair, and takes the copies all the same
      set nearest [lindex [lsort -integer -index 0 [lmap item $scan_enables {
        list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] [lindex $item 2]
      }]] 0 1]
      foreach pin {GATE SCE CLK} {
        set pin_net [expr {$pin eq "SCE" ? $nearest : [[$gate findITerm $pin] getNet]}]
        set held [$pin_net isDoNotTouch]
        $pin_net setDoNotTouch 0
        [$member findITerm $pin] connect $pin_net
        $pin_net setDoNotTouch $held
      }
      set net [odb::dbNet_create $block clock_gate_copy_[incr ::gate_copy_count]]
      $net setSigType CLOCK
      [$member findITerm GCLK] connect $net
    }
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend members [list $member $kind]
  }
  return $members
}

# Levels from the sinks up. Taps group the sinks by count and span, or within a load
# where one is given, and then only sinks of one kind (an item's fourth field) together,
# and stand at each group's centre. Each level above groups the one below and stands at the point of its
# group's extent nearest the root, so that the way from the root runs outward; its
# links get repeaters. Returns the top items and leaves the cells of each level in
# trunk_level_insts.
proc trunk_levels {items counts spans masters prefix {tap_load 0}} {
  set level 0
  set ::trunk_level_insts {}
  while {$level == 0 || [llength $items] > [lindex $counts end]} {
    set index [expr {min($level, [llength $counts] - 1)}]
    if {$level == 0 && $tap_load > 0} {
      set kinds [dict create]
      foreach item $items {
        dict lappend kinds [lindex $item 3] $item
      }
      set groups {}
      foreach kind [dict keys $kinds] {
        lappend groups {*}[load_groups [dict get $kinds $kind] $tap_load $::wire_per_um]
      }
    } else {
      set groups [sink_groups $items [lindex $counts $index] [lindex $spans $index]]
    }
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    set insts {}
    foreach group $groups {
      lassign [group_centre $group] x y
      if {$level > 0} {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        lassign $::trunk_root rx ry
        set x [expr {min(max($rx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set y [expr {min(max($ry, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      }
      set driver [trunk_cell ${prefix}_${level}_[incr ::trunk_count] [sized_master $master [group_load $group]] $x $y]
      lassign [$driver getLocation] dx dy
      set net [[$driver getFirstOutput] getNet]
      foreach item $group {
        set input [expr {$level > 0 ? [trunk_link $dx $dy $item] : [lindex $item 2]}]
        $input disconnect
        $input connect $net
      }
      lappend next [list $dx $dy [$driver findITerm A]]
      lappend insts $driver
    }
    puts "clock tree level $level: [llength $items] items in [llength $groups] groups"
    lappend ::trunk_level_insts $insts
    set items $next
    incr level
  }
  return $items
}

# register clock pins below a clock net, through buffers, inverters and clock gates
proc clock_registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set name [$master getName]
    if {[string match *dlclkp* $name]} {
      lappend pins {*}[clock_registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $name]} {
      lappend pins {*}[clock_registers_below [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# takes out the tree builder's buffers below a net, behind clock gates too, and hangs
# their loads on the net again; returns how many went
proc strip_clock_buffers {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkbuf_[0-9]+$} $master]} {
      set output [[$inst findITerm X] getNet]
      incr removed [strip_clock_buffers $output]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } elseif {[string match *dlclkp* $master]} {
      incr removed [strip_clock_buffers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $removed
}

# a net and every net behind buffers on it
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[buffered_nets [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return $nets
}

# The enable trees of the clock-gate copies, with any buffer that repair put on them, are
# held from repair, which could otherwise split an enable through separate inverters,
# and opened only to the design repair, which adds buffers alone.
proc enable_tree_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match gate_enable* [$net getName]]} {
      lappend names {*}[lmap one [buffered_nets $net] {$one getName}]
    }
  }
  get_nets [lsort -unique $names]
}

proc hold_enable_trees {} {
  set_dont_touch [enable_tree_nets]
}

proc open_enable_trees {} {
  unset_dont_touch [enable_tree_nets]
}
