proc read_cell_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# one corner is read plain, several as named corners
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [dict get $::corner_libs $corner]
      foreach lib $::macro_libs {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    read_liberty [dict get $::corner_libs $corners]
    foreach lib $::macro_libs {
      read_liberty $lib
    }
  }
}

proc load_stage {stage corners} {
  read_timing_views $corners
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  write_def $::build_dir/$stage.def
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

# standard cells and taps over the rows, which leave out the memories and their halos
proc row_utilization {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
  }
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
      incr cells
    }
  }
  list $cells $cell_area $tap_area $row_area
}

proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  lassign [row_utilization] cells cell_area tap_area row_area
  set line [format "%s: %d cells, %.0f um2 of cells and %.0f um2 of taps in %.0f um2 of rows, utilization %.1f %%" \
    $stage $cells $cell_area $tap_area $row_area [expr {100 * ($cell_area + $tap_area) / $row_area}]]
  puts $line
  set channel [open $file w]
  puts $channel $line
  close $channel
  report_design_area >> $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_wns >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::report_dir/$stage.paths.rpt
  puts "$stage: worst slack [format %.3f [worst_slack -max]] ns, tns [format %.1f [total_negative_slack -max]] ns"
}

# levels and buffers or inverters of the tree that repair built behind an input port
proc report_buffer_tree {port} {
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set levels 0
  set buffers 0
  set sinks 0
  set widest 0
  while {[llength $frontier]} {
    incr levels
    set next {}
    foreach net $frontier {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set frontier $next
  }
  puts "$port: $sinks sinks behind $buffers buffers in $levels levels, largest fanout $widest"
}
