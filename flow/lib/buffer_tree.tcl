# Balanced buffer trees for high-fanout nets. The sinks are split at the median of their
# wider spread, four ways at each level, so that every sink sits behind the same number
# of buffers.
proc split_at_median {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# the buffer stands on the item nearest the centre of its loads, which is a legal place
proc tree_buffer {items level} {
  set block [ord::get_db_block]
  set x_mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set nearest [lindex [lsort -integer -index 2 [lmap item $items {
    list {*}[lrange $item 0 1] [expr {abs([lindex $item 0] - $x_mean) + abs([lindex $item 1] - $y_mean)}]
  }]] 0]
  lassign $nearest x y

  set count [incr ::tree_count]
  set master [[ord::get_db] findMaster [lindex $::tree_buffers $level]]
  set buffer [odb::dbInst_create $block $master ${::tree_prefix}_buffer_${level}_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${::tree_prefix}_${level}_$count]
  [$buffer findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::tree_nets [list $level [$net getName]]
  lappend ::tree_insts [$buffer getName]
  list $x $y [$buffer findITerm A]
}

# repeaters every tree_repeat along a branch, horizontal run first; returns the first
proc tree_branch {x y item} {
  if {$::tree_repeat <= 0} {
    return $item
  }
  lassign $item x1 y1
  set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
  set count [expr {int(ceil(double($distance) / $::tree_repeat)) - 1}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_repeater]
  set next $item
  for {set step $count} {$step >= 1} {incr step -1} {
    set travel [expr {$distance * $step / ($count + 1)}]
    set run [expr {abs($x1 - $x)}]
    if {$travel <= $run} {
      set rx [expr {$x + ($x1 > $x ? $travel : -$travel)}]
      set ry $y
    } else {
      set rx $x1
      set ry [expr {$y + ($y1 > $y ? $travel - $run : $run - $travel)}]
    }
    set count_id [incr ::tree_count]
    set repeater [odb::dbInst_create $block $master ${::tree_prefix}_repeater_$count_id]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${::tree_prefix}_branch_$count_id]
    [$repeater findITerm X] connect $net
    set iterm [lindex $next 2]
    $iterm disconnect
    $iterm connect $net
    lappend ::tree_nets [list repeat [$net getName]]
    lappend ::tree_insts [$repeater getName]
    set next [list $rx $ry [$repeater findITerm A]]
  }
  return $next
}

proc tree_level {items level} {
  if {$level == 0} {
    return [tree_buffer $items 0]
  }
  set children {}
  foreach half [split_at_median $items] {
    foreach quarter [split_at_median $half] {
      lappend children [tree_level $quarter [expr {$level - 1}]]
    }
  }
  set parent [tree_buffer $children $level]
  # branches above the clusters, and above the leaves where the tree asks for it
  if {$level >= $::tree_branch_level} {
    set net [[[[lindex $parent 2] getInst] findITerm X] getNet]
    lassign $parent px py
    foreach child $children {
      set first [tree_branch $px $py $child]
      if {[lindex $first 2] ne [lindex $child 2]} {
        [lindex $first 2] connect $net
      }
    }
  }
  return $parent
}

# second inverter of a pair that acts as a buffer
proc inverter_pair {inst} {
  if {![regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]} {
    return ""
  }
  set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    return ""
  }
  set second [[lindex $loads 0] getInst]
  expr {[regexp {__(clk)?inv_[0-9]+$} [[$second getMaster] getName]] ? $second : ""}
}

# loads of a net, with the buffers and inverter pairs of synthesis taken out
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set second [inverter_pair $inst]
    if {$second ne ""} {
      set middle [[$inst getFirstOutput] getNet]
      set output [[$second getFirstOutput] getNet]
      lappend loads {*}[tree_loads $output]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbInst_destroy $second
      odb::dbNet_destroy $middle
      odb::dbNet_destroy $output
    } elseif {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      lappend loads {*}[tree_loads $output]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# buffers by level from the leaves up; new cells and nets go to tree_insts and tree_nets
proc build_buffer_tree {root_net prefix leaf_size buffers {repeat 0} {repeater ""} {branch_level 2}} {
  set ::tree_prefix $prefix
  set ::tree_branch_level $branch_level
  set ::tree_buffers $buffers
  set ::tree_repeat $repeat
  set ::tree_repeater $repeater
  set sinks [lmap iterm [tree_loads $root_net] {list {*}[flop_location [$iterm getInst]] $iterm}]
  set levels [expr {max(0, int(ceil(log(double([llength $sinks]) / $leaf_size) / log(4))))}]
  if {$levels >= [llength $buffers]} {
    error "$prefix: [llength $sinks] sinks need [expr {$levels + 1}] levels, and [llength $buffers] buffers are named"
  }
  set ::tree_count 0
  set ::tree_nets {}
  set ::tree_insts {}
  set root [tree_level $sinks $levels]
  # driver to root
  set driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne ""} {
    set root [tree_branch {*}[flop_location [$driver getInst]] $root]
  }
  [lindex $root 2] connect $root_net
  puts "$prefix: [llength $sinks] sinks behind [llength $::tree_insts] buffers in [expr {$levels + 1}] levels"
  return $levels
}
