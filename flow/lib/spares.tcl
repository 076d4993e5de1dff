# macro outlines grown by the halo, in microns
proc macro_keepouts {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

# Mouths of the channels as the floorplan draws them: the ends of each channel below a
# macro row, over the span that it shares with the row or core edge under it, and the
# ends of each gap between two macros of a row.
proc channel_mouths {halo depth} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [list [microns [$box yMin]] [microns [$box yMax]]] \
        [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set core_y0 [microns [[$block getCoreArea] yMin]]
  set mouths {}
  set below ""
  foreach key [lsort -real -index 0 [dict keys $rows]] {
    lassign $key y1 y2
    set spans [lsort -real -index 0 [dict get $rows $key]]
    set x1 [lindex $spans 0 0]
    set x2 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    if {$below eq ""} {
      set channel_y1 $core_y0
    } else {
      lassign $below below_y2 below_x1 below_x2
      set channel_y1 [expr {$below_y2 + $halo}]
      set x1 [expr {max($x1, $below_x1)}]
      set x2 [expr {min($x2, $below_x2)}]
    }
    set channel_y2 [expr {$y1 - $halo}]
    lappend mouths [list $x1 $channel_y1 [expr {$x1 + $depth}] $channel_y2]
    lappend mouths [list [expr {$x2 - $depth}] $channel_y1 $x2 $channel_y2]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      set gap_x1 [expr {[lindex $left 1] + $halo}]
      set gap_x2 [expr {[lindex $right 0] - $halo}]
      lappend mouths [list $gap_x1 $y1 $gap_x2 [expr {$y1 + $depth}]]
      lappend mouths [list $gap_x1 [expr {$y2 - $depth}] $gap_x2 $y2]
    }
    set below [list $y2 [lindex $spans 0 0] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
  }
  return $mouths
}

# Free stretches of each row, keyed by the row's lower edge: the row minus the boxes
# that it crosses. Each stretch is x1 x2 and the row's orientation.
proc free_row_stretches {keepouts} {
  set stretches [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {$ky1 >= $y2 || $ky2 <= $y1} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px1 px2
        if {$kx1 >= $px2 || $kx2 <= $px1} {
          lappend cut $piece
          continue
        }
        if {$kx1 > $px1} {
          lappend cut [list $px1 $kx1]
        }
        if {$kx2 < $px2} {
          lappend cut [list $kx2 $px2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      dict lappend stretches [format %.3f $y1] [list {*}$piece [$row getOrient]]
    }
  }
  return $stretches
}

proc stretch_at {stretches y x1 x2} {
  set key [format %.3f $y]
  if {![dict exists $stretches $key]} {
    return ""
  }
  foreach stretch [dict get $stretches $key] {
    if {[lindex $stretch 0] <= $x1 + 1e-6 && [lindex $stretch 1] >= $x2 - 1e-6} {
      return $stretch
    }
  }
  return ""
}

# fixed cells, the taps, as x1 x2 keyed by the lower edge of their row
proc fixed_cells_by_row {} {
  set fixed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend fixed [format %.3f [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  return $fixed
}

# Cells of one row of a group from start, on free sites past the fixed cells, with the
# tie padding clear of both. A row that runs past its stretch starts again further west
# by the overrun. Returns each cell's suffix, master and x, or nothing where the row
# does not fit.
proc pack_row {entries start stretch taken padding core_x0 site_width} {
  lassign $stretch stretch_x1 stretch_x2
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set x [snap_up $start $core_x0 $site_width]
    set places {}
    foreach entry $entries {
      lassign $entry suffix master_name cell_width
      set pad [expr {[string match tie_* $suffix] ? $padding : 0.0}]
      set cell_width [expr {$cell_width - 2 * $pad}]
      set x [expr {$x + $pad}]
      foreach interval $taken {
        lassign $interval x1 x2
        if {$x - $pad < $x2 && $x + $cell_width + $pad > $x1} {
          set x [snap_up [expr {$x2 + $pad}] $core_x0 $site_width]
        }
      }
      lappend places [list $suffix $master_name $x]
      set x [expr {$x + $cell_width + $pad}]
    }
    if {$x <= $stretch_x2 + 1e-6} {
      return $places
    }
    if {$start <= $stretch_x1 + 1e-6} {
      return ""
    }
    set start [expr {max($stretch_x1, $start - ($x - $stretch_x2))}]
  }
  return ""
}

proc taken_in_row {fixed y} {
  set key [format %.3f $y]
  expr {[dict exists $fixed $key] ? [lsort -real -index 0 [dict get $fixed $key]] : {}}
}

# Rows of a group placed from the lower left corner of its middle row, or nothing where
# a row does not fit past the fixed cells.
proc pack_group {stretches fixed layout left row_y row_height} {
  set block [ord::get_db_block]
  set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
  set core_x0 [microns [[$block getCoreArea] xMin]]
  set padding [expr {$::conb_padding * $site_width}]
  lassign $layout rows widths
  set row_count [llength $rows]
  set width [tcl::mathfunc::max {*}$widths]
  set below [expr {$row_count / 2}]
  set packed {}
  for {set k 0} {$k < $row_count} {incr k} {
    set y [expr {$row_y + ($k - $below) * $row_height}]
    set stretch [stretch_at $stretches $y $left [expr {$left + $width}]]
    if {$stretch eq ""} {
      return ""
    }
    set start [expr {$left + ($width - [lindex $widths $k]) / 2}]
    set places [pack_row [lindex $rows $k] $start $stretch [taken_in_row $fixed $y] $padding $core_x0 $site_width]
    if {$places eq ""} {
      return ""
    }
    lappend packed [list $y [lindex $stretch 2] $places]
  }
  return $packed
}

# Place for a group of the given width over row_count rows, as the lower left corner of
# its middle row: the free place nearest the point within the tile, or nothing.
proc group_place {stretches fixed layout tile x y width row_height} {
  lassign $tile tx1 ty1 tx2 ty2
  set best ""
  set best_distance 1e12
  dict for {key entries} $stretches {
    set row_y [expr {double($key)}]
    if {$row_y + $row_height / 2 < $ty1 || $row_y + $row_height / 2 >= $ty2} {
      continue
    }
    foreach stretch $entries {
      lassign $stretch sx1 sx2
      set lo [expr {max($sx1, $tx1)}]
      set hi [expr {min($sx2, $tx2) - $width}]
      if {$hi < $lo} {
        continue
      }
      foreach left [list [expr {min(max($x - $width / 2, $lo), $hi)}] $lo $hi] {
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$distance >= $best_distance} {
          continue
        }
        if {[pack_group $stretches $fixed $layout $left $row_y $row_height] ne ""} {
          set best [list $left $row_y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# A tile is in reach when each free stretch of its rows lies within reach of a group box
# in x and in y.
proc tile_in_reach {stretches tile row_height groups reach} {
  lassign $tile tx1 ty1 tx2 ty2
  dict for {key entries} $stretches {
    set y1 [expr {max(double($key), $ty1)}]
    set y2 [expr {min(double($key) + $row_height, $ty2)}]
    if {$y2 <= $y1} {
      continue
    }
    foreach stretch $entries {
      set x1 [expr {max([lindex $stretch 0], $tx1)}]
      set x2 [expr {min([lindex $stretch 1], $tx2)}]
      if {$x2 <= $x1} {
        continue
      }
      set covered 0
      foreach group $groups {
        lassign $group gx1 gy1 gx2 gy2
        if {$x1 >= $gx1 - $reach && $x2 <= $gx2 + $reach && $y1 >= $gy1 - $reach && $y2 <= $gy2 + $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return 0
      }
    }
  }
  return 1
}

# Cells of a group by row, each row a list of name, master and width: a tie cell in
# each of tie_rows rows from the middle, or more where the fanout needs them, then the
# widest cells each to the emptiest row. Within a row the ties stand in the middle, with the other cells
# alternately after and before them. A tie's width takes in its padding.
proc group_layout {cells tie_master tie_fanout row_count tie_rows} {
  set db [ord::get_db]
  set entries {}
  set input_count 0
  foreach {kind master_name count} $cells {
    set master [$db findMaster $master_name]
    set inputs [llength [lmap mterm [$master getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]}
    }]]
    for {set k 0} {$k < $count} {incr k} {
      lappend entries [list ${kind}_$k $master_name [microns [$master getWidth]]]
      incr input_count $inputs
    }
  }
  set ties {}
  set site_width [microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
  set tie_width [expr {[microns [[$db findMaster $tie_master] getWidth]] + 2 * $::conb_padding * $site_width}]
  set tie_count [expr {max($tie_rows, ($input_count + $tie_fanout - 1) / $tie_fanout)}]
  for {set k 0} {$k < $tie_count} {incr k} {
    lappend ties [list tie_$k $tie_master $tie_width]
  }

  set rows [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0.0]
  set k [expr {$row_count / 2}]
  foreach entry [concat $ties [lsort -real -decreasing -index 2 $entries]] {
    if {$entry ni $ties} {
      set k [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    }
    set row [lindex $rows $k]
    if {$entry in $ties || [llength $row] % 2} {
      lappend row $entry
    } else {
      set row [linsert $row 0 $entry]
    }
    lset rows $k $row
    lset widths $k [expr {[lindex $widths $k] + [lindex $entry 2]}]
    set k [expr {($k + 1) % $row_count}]
  }
  list $rows $widths
}

# Cells of one group from the lower left corner of its middle row, each input tied low
# to the nearest tie cell of the group with pins to spare. The cells are placed on legal
# sites and held there (FIRM), and legalization moves the cells below them. Left movable,
# the groups in the north gaps were spread over 50 um by the repair buffers placed
# there, and their tie wires with them. Returns the group's box, its cells and its tie
# nets.
proc create_spare_group {name left row_y stretches fixed layout tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  lassign $layout rows widths
  set row_count [llength $rows]
  set width [tcl::mathfunc::max {*}$widths]
  set below [expr {$row_count / 2}]

  set packed [pack_group $stretches $fixed $layout $left $row_y $row_height]
  if {$packed eq ""} {
    error "spare group $name does not fit at $left $row_y"
  }
  set insts {}
  set ties {}
  foreach row $packed {
    lassign $row y orient places
    foreach place $places {
      lassign $place suffix master_name x
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      if {[string match tie_* $suffix]} {
        lappend ties $inst
      } else {
        lappend insts $inst
      }
    }
  }
  set tie_count [llength $ties]

  set tie_nets {}
  set tie_loads {}
  foreach inst $ties {
    set net [odb::dbNet_create $block [$inst getName]_lo]
    [$inst findITerm LO] connect $net
    lappend tie_nets $net
    lappend tie_loads 0
  }
  foreach inst $insts {
    lassign [flop_location $inst] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set nearest -1
      set nearest_distance 0
      for {set k 0} {$k < $tie_count} {incr k} {
        if {[lindex $tie_loads $k] >= $tie_fanout} {
          continue
        }
        lassign [flop_location [lindex $ties $k]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $k
          set nearest_distance $distance
        }
      }
      $iterm connect [lindex $tie_nets $nearest]
      lset tie_loads $nearest [expr {[lindex $tie_loads $nearest] + 1}]
    }
  }

  list $left [expr {$row_y - $below * $row_height}] [expr {$left + $width}] \
    [expr {$row_y + ($row_count - $below) * $row_height}] [concat $insts $ties] $tie_nets
}

# Groups of spare cells on a grid of tiles at most pitch apart over the core. A group
# stands at the middle of its tile where the rows are free there, and otherwise at the
# free place nearest to it within the tile, unless the free area of that tile already
# lies within reach of a group. Gates, ties and tie nets are kept from every repair.
# The flops are not, since a held flop stops the tree builder; their clocks are tied.
proc place_spare_groups {pitch cells tie_master tie_fanout row_count reach clearance halo mouth_depth} {
  set block [ord::get_db_block]
  foreach {kind master count} $cells {
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $master]} {
        error "spare $kind cell $master is on the dont_use list"
      }
    }
  }
  set keepouts [macro_keepouts $halo]
  foreach mouth [channel_mouths $halo $mouth_depth] {
    lassign $mouth x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  }
  # fixed cells other than taps, such as the clock root muxes, are kept out like macros
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set stretches [free_row_stretches $keepouts]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set columns [expr {int(ceil(([microns [$core xMax]] - $core_x0) / $pitch - 1e-6))}]
  set rows [expr {int(ceil(([microns [$core yMax]] - $core_y0) / $pitch - 1e-6))}]
  set pitch_x [expr {([microns [$core xMax]] - $core_x0) / $columns}]
  set pitch_y [expr {([microns [$core yMax]] - $core_y0) / $rows}]

  # taller and narrower groups serve the narrow strips beside the macros
  set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
  set layouts {}
  foreach count [list $row_count [expr {2 * $row_count}] [expr {4 * $row_count}]] {
    set layout [group_layout $cells $tie_master $tie_fanout $count 1]
    lappend layouts [list $layout [expr {[tcl::mathfunc::max {*}[lindex $layout 1]] + 2 * $site_width}]]
  }
  set fixed [fixed_cells_by_row]

  set at_point {}
  set moved {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set tile [list [expr {$core_x0 + $i * $pitch_x}] [expr {$core_y0 + $j * $pitch_y}] \
        [expr {$core_x0 + ($i + 1) * $pitch_x}] [expr {$core_y0 + ($j + 1) * $pitch_y}]]
      set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
      set place ""
      foreach entry $layouts {
        lassign $entry layout group_width
        set place [group_place $stretches $fixed $layout $tile $x $y $group_width $row_height]
        if {$place ne ""} {
          break
        }
      }
      if {$place eq ""} {
        continue
      }
      lassign $place left row_y
      set entry [list [format x%02d_y%02d $i $j] $tile $left $row_y $layout]
      if {abs($left + $group_width / 2 - $x) < $group_width && abs($row_y + $row_height / 2 - $y) < $row_height} {
        lappend at_point $entry
      } else {
        lappend moved $entry
      }
    }
  }

  set groups {}
  set boxes {}
  set dropped {}
  set kept_moved {}
  foreach entry [concat $at_point $moved] {
    lassign $entry name tile left row_y layout
    if {$entry in $moved} {
      if {[tile_in_reach $stretches $tile $row_height $boxes $reach]} {
        lappend dropped $name
        continue
      }
      lappend kept_moved $name
    }
    set group [create_spare_group spare_$name $left $row_y $stretches $fixed $layout $tie_fanout]
    lappend boxes [lrange $group 0 3]
    lappend groups $group
  }

  set gates {}
  set tie_nets {}
  set cell_count 0
  set area 0.0
  foreach group $groups {
    foreach inst [lindex $group 4] {
      incr cell_count
      set area [expr {$area + [master_area [$inst getMaster]]}]
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend gates [$inst getName]
      }
    }
    lappend tie_nets {*}[lmap net [lindex $group 5] {$net getName}]
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets $tie_nets]

  lassign [row_utilization] all_cells cell_area
  puts [format "spares: grid of %d x %d tiles at %.1f x %.1f um, %d groups at their grid points, %d moved, %d dropped" \
    $columns $rows $pitch_x $pitch_y [llength $at_point] [llength $kept_moved] [llength $dropped]]
  puts "spares: moved [lsort $kept_moved]"
  puts "spares: dropped, their tiles' free rows within reach of a group: [lsort $dropped]"
  puts [format "spares: %d groups, %d cells, %.0f um2, %.2f %% of %.0f um2 of standard cells" \
    [llength $groups] $cell_count $area [expr {100 * $area / $cell_area}] $cell_area]
}
