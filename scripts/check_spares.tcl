set def_file $::env(DEF)
set settings_file $::env(SETTINGS)

# A cell is in reach of a group when its centre lies within the reach of the group's
# outline both in x and in y. Every placed standard cell, fill, taps and spares aside,
# must be within 100 um of a group. Where the grid point of the cell's tile lies in free
# rows, that tile must hold its group, and the cell must be within 75 um of a group.
set pitch_limit 150.0
set reach 100.0
set grid_reach 75.0
set tie_reach 30.0
# the tie pin takes 1.79 pF, and a group loads it with less than 0.1 pF
set tie_fanout_limit 40

# least count of each function in a group, by master name
set group_mix {
  inv    {__inv_[0-9]+$}    2
  nand2  {__nand2_[0-9]+$}  2
  nor2   {__nor2_[0-9]+$}   2
  and2   {__and2_[0-9]+$}   1
  or2    {__or2_[0-9]+$}    1
  xor2   {__xor2_[0-9]+$}   1
  mux2   {__mux2_[0-9]+$}   1
  a21oi  {__a21oi_[0-9]+$}  1
  o21ai  {__o21ai_[0-9]+$}  1
  buf_4  {__buf_4$}         1
  flop   {__sdfrtp_[0-9]+$} 2
  tie    {__conb_1$}        1
}

set check_name spares
source [file join [file dirname [info script]] results.tcl]

proc plain {name} {
  string map {\\ ""} $name
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc centre {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 < $u2 - 0.001 && $x2 > $u1 + 0.001 && $y1 < $v2 - 0.001 && $y2 > $v1 + 0.001}
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# distance from a point to a box, the larger of the two axes
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  expr {max(0.0, $x1 - $x, $x - $x2, $y1 - $y, $y - $y2)}
}

# up to a few names of a list, after a colon
proc examples {items {count 4}} {
  expr {[llength $items] ? ": [join [lrange $items 0 [expr {$count - 1}]] {, }]" : ""}
}

proc function_of {master} {
  foreach {function pattern count} $::group_mix {
    if {[regexp $pattern $master]} {
      return $function
    }
  }
  return ""
}

# the flow's settings, one top-level command at a time in a safe interpreter, where
# commands that need the flow's environment fail and are skipped
proc read_settings {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set sandbox [interp create -safe]
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      catch {$sandbox eval $command}
      set command ""
    }
  }
  set settings {}
  foreach name [$sandbox eval {info globals}] {
    if {![$sandbox eval [list array exists ::$name]]} {
      dict set settings $name [$sandbox eval [list set ::$name]]
    }
  }
  interp delete $sandbox
  return $settings
}

# inputs
if {[catch {read_settings $settings_file} settings]} {
  report input/settings 0 "cannot read $settings_file: $settings"
  finish
}
foreach name {macro_halo mouth_depth} {
  if {![dict exists $settings $name]} {
    report input/settings 0 "$settings_file does not set $name"
    finish
  }
}
set halo [dict get $settings macro_halo]
set mouth_depth [dict get $settings mouth_depth]

set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]}]
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  report input/def 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  report input/def 0 "$def_file holds no rows"
  finish
}
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# cells by kind
set macros {}
set groups [dict create]
set misnamed {}
set others {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__fill_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set name [plain [$inst getName]]
  if {[regexp {^spare_(x[0-9]+_y[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
    dict lappend groups $group $inst
  } elseif {[string match spare_* $name]} {
    lappend misnamed $name
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
    lappend others $inst
  }
}
if {[dict size $groups] == 0} {
  report groups/present 0 "no spare group in $def_file"
  finish
}
if {[llength $macros] == 0} {
  report input/def 0 "$def_file holds no macros, so the halos cannot be checked"
  finish
}

# keep-outs: macros with halos, and the channel mouths as the floorplan draws them
set halo_boxes {}
set macro_rows [dict create]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend halo_boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  dict lappend macro_rows [list $y1 $y2] [list $x1 $x2]
}
set mouths {}
set below ""
foreach key [lsort -real -index 0 [dict keys $macro_rows]] {
  lassign $key y1 y2
  set spans [lsort -real -index 0 [dict get $macro_rows $key]]
  set x1 [lindex $spans 0 0]
  set x2 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  set channel_y1 $core_y1
  if {$below ne ""} {
    lassign $below below_y2 below_x1 below_x2
    set channel_y1 [expr {$below_y2 + $halo}]
    set x1 [expr {max($x1, $below_x1)}]
    set x2 [expr {min($x2, $below_x2)}]
  }
  lappend mouths [list $x1 $channel_y1 [expr {$x1 + $mouth_depth}] [expr {$y1 - $halo}]]
  lappend mouths [list [expr {$x2 - $mouth_depth}] $channel_y1 $x2 [expr {$y1 - $halo}]]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap_x1 [expr {[lindex $left 1] + $halo}]
    set gap_x2 [expr {[lindex $right 0] - $halo}]
    lappend mouths [list $gap_x1 $y1 $gap_x2 [expr {$y1 + $mouth_depth}]]
    lappend mouths [list $gap_x1 [expr {$y2 - $mouth_depth}] $gap_x2 $y2]
  }
  set below [list $y2 [lindex $spans 0 0] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
}
set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]

# grid, from the group names and the core
set columns 0
set grid_rows 0
foreach group [dict keys $groups] {
  regexp {x([0-9]+)_y([0-9]+)} $group -> i j
  set columns [expr {max($columns, [scan $i %d] + 1)}]
  set grid_rows [expr {max($grid_rows, [scan $j %d] + 1)}]
}
set pitch_x [expr {($core_x2 - $core_x1) / $columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $grid_rows}]
report grid/pitch [expr {$pitch_x <= $pitch_limit && $pitch_y <= $pitch_limit}] \
  [format "%d columns of %.1f um and %d rows of %.1f um over the core, at most %g" \
    $columns $pitch_x $grid_rows $pitch_y $pitch_limit]

# group outlines, each within its own tile
set group_boxes [dict create]
set outside {}
dict for {group insts} $groups {
  set box ""
  foreach inst $insts {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$box eq ""} {
      set box [list $x1 $y1 $x2 $y2]
    } else {
      lassign $box u1 v1 u2 v2
      set box [list [expr {min($u1, $x1)}] [expr {min($v1, $y1)}] [expr {max($u2, $x2)}] [expr {max($v2, $y2)}]]
    }
  }
  dict set group_boxes $group $box
  regexp {x([0-9]+)_y([0-9]+)} $group -> i j
  lassign $box x1 y1 x2 y2
  set i_found [expr {int(floor((($x1 + $x2) / 2 - $core_x1) / $pitch_x))}]
  set j_found [expr {int(floor((($y1 + $y2) / 2 - $core_y1) / $pitch_y))}]
  if {$i_found != [scan $i %d] || $j_found != [scan $j %d]} {
    lappend outside [format "%s in tile x%02d_y%02d" $group $i_found $j_found]
  }
}
report grid/tiles [expr {![llength $outside] && ![llength $misnamed]}] \
  "[llength $outside] groups outside their tile[examples $outside], [llength $misnamed] spare cells named off the pattern[examples $misnamed]"

# every grid point in free rows holds its group
set free_points [dict create]
set missing {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x1 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y1 + ($j + 0.5) * $pitch_y}]
    set on_row 0
    foreach box $row_boxes {
      if {[inside $x $y $box]} {
        set on_row 1
        break
      }
    }
    foreach box [concat $halo_boxes $mouths] {
      if {$on_row && [inside $x $y $box]} {
        set on_row 0
      }
    }
    if {!$on_row} {
      continue
    }
    set name [format x%02d_y%02d $i $j]
    dict set free_points $name 1
    if {![dict exists $groups $name]} {
      lappend missing $name
    }
  }
}
report groups/present [expr {![llength $missing]}] \
  [format "%d groups, %d of %d free grid points hold their group, %d do not%s" \
    [dict size $groups] [expr {[dict size $free_points] - [llength $missing]}] [dict size $free_points] \
    [llength $missing] [examples $missing 6]]

# each group holds the whole mix
set short {}
set counts [dict create]
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    set function [function_of [[$inst getMaster] getName]]
    dict incr found $function
    dict incr counts $function
  }
  foreach {function pattern least} $group_mix {
    set count [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
    if {$count < $least} {
      lappend short "$group has $count $function"
    }
  }
  if {[dict exists $found ""]} {
    lappend short "$group has [dict get $found {}] cells of no function of the mix"
  }
}
set mix_text [join [lmap {function pattern least} $group_mix {format "%d %s" $least $function}] ", "]
report groups/whole [expr {![llength $short]}] "at least $mix_text in each group, [llength $short] short[examples $short]"

# inputs tied to a tie cell of their own group, near it; outputs open
set untied {}
set far {}
set connected {}
set loads [dict create]
set tie_nets_misnamed {}
set pin_count 0
set worst_tie 0.0
dict for {group insts} $groups {
  foreach inst $insts {
    set is_tie [expr {[function_of [[$inst getMaster] getName]] eq "tie"}]
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$is_tie} {
          if {$net ne "NULL" && [plain [$net getName]] ne "[plain [$inst getName]]_lo"} {
            lappend tie_nets_misnamed "[plain [$net getName]] on $pin"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend connected $pin
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      incr pin_count
      if {$net eq "NULL"} {
        lappend untied "$pin open"
        continue
      }
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 ||
          [function_of [[[$driver getInst] getMaster] getName]] ne "tie" ||
          [lsearch -exact $insts [$driver getInst]] < 0} {
        lappend untied "$pin on [plain [$net getName]]"
        continue
      }
      dict incr loads [plain [$net getName]]
      lassign [centre [$driver getInst]] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      set worst_tie [expr {max($worst_tie, $distance)}]
      if {$distance > $tie_reach} {
        lappend far [format "%s %.1f um" $pin $distance]
      }
    }
  }
}
report ties/inputs [expr {![llength $untied] && ![llength $far]}] \
  [format "%d spare inputs, %d not on a tie net of their group%s, farthest %.1f um from its tie, %d over %g um%s" \
    $pin_count [llength $untied] [examples $untied] $worst_tie [llength $far] $tie_reach [examples $far]]
set widest [expr {[dict size $loads] ? [tcl::mathfunc::max {*}[dict values $loads]] : 0}]
set crowded [lmap {net count} $loads {expr {$count > $tie_fanout_limit ? "$net $count" : [continue]}}]
report ties/fanout [expr {![llength $crowded] && ![llength $tie_nets_misnamed]}] \
  "[dict size $loads] tie nets of at most $widest pins (limit $tie_fanout_limit), [llength $crowded] over[examples $crowded], [llength $tie_nets_misnamed] not named after their tie cell[examples $tie_nets_misnamed]"
report outputs/open [expr {![llength $connected]}] "[llength $connected] spare outputs connected[examples $connected]"

# keep-outs
set in_halo {}
set in_mouth {}
dict for {group insts} $groups {
  foreach inst $insts {
    set box [box_um [$inst getBBox]]
    foreach keepout $halo_boxes {
      if {[overlaps $box $keepout]} {
        lappend in_halo [plain [$inst getName]]
        break
      }
    }
    foreach keepout $mouths {
      if {[overlaps $box $keepout]} {
        lappend in_mouth [plain [$inst getName]]
        break
      }
    }
  }
}
report keepout/halos [expr {![llength $in_halo]}] "[llength $in_halo] spare cells within $halo um of a macro[examples $in_halo]"
report keepout/mouths [expr {![llength $in_mouth]}] \
  "[llength $in_mouth] spare cells in the $mouth_depth um mouths of the channels[examples $in_mouth]"

# Reach of every placed cell. Groups are binned by the area that they reach, so that
# each cell is compared with the few groups near it.
set bin [expr {2 * $reach}]
set bins [dict create]
dict for {group box} $group_boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {int(floor(($x1 - $reach) / $bin))}]} {$bx <= int(floor(($x2 + $reach) / $bin))} {incr bx} {
    for {set by [expr {int(floor(($y1 - $reach) / $bin))}]} {$by <= int(floor(($y2 + $reach) / $bin))} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set beyond {}
set beyond_grid {}
set worst 0.0
set worst_grid 0.0
set grid_cells 0
foreach inst $others {
  lassign [centre $inst] x y
  set nearest 1e9
  set key [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
  if {[dict exists $bins $key]} {
    foreach box [dict get $bins $key] {
      set nearest [expr {min($nearest, [box_distance $x $y $box])}]
    }
  }
  set tile [format x%02d_y%02d [expr {int(floor(($x - $core_x1) / $pitch_x))}] [expr {int(floor(($y - $core_y1) / $pitch_y))}]]
  set name [plain [$inst getName]]
  if {[dict exists $free_points $tile] && [dict exists $groups $tile]} {
    incr grid_cells
    set worst_grid [expr {max($worst_grid, $nearest)}]
    if {$nearest > $grid_reach} {
      lappend beyond_grid [format "%s at %.0f %.0f" $name $x $y]
    }
  } else {
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
      lappend beyond [format "%s at %.0f %.0f" $name $x $y]
    }
  }
}
report reach/grid [expr {![llength $beyond_grid]}] \
  [format "%d cells in tiles whose grid point holds their group, farthest %s from a group, %d beyond %g um%s" \
    $grid_cells [expr {$worst_grid < 1e9 ? [format "%.1f um" $worst_grid] : "out of reach"}] [llength $beyond_grid] $grid_reach [examples $beyond_grid]]
report reach/elsewhere [expr {![llength $beyond]}] \
  [format "%d other cells, farthest %s from a group, %d beyond %g um%s" \
    [expr {[llength $others] - $grid_cells}] [expr {$worst < 1e9 ? [format "%.1f um" $worst] : "out of reach"}] \
    [llength $beyond] $reach [examples $beyond]]

# summary
set spare_cells 0
set spare_area 0.0
dict for {group insts} $groups {
  foreach inst $insts {
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "spares: %d groups, %d cells (%s), %.0f um2, %.2f %% of %.0f um2 of standard cells" \
  [dict size $groups] $spare_cells [join [lmap {function count} $counts {format "%d %s" $count $function}] ", "] \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

finish
