# prints the [power] sources of the sign-off configuration: every supply pin on the block edge
set def_file $::env(DEF)

set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]}]
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

foreach net {VPWR VGND} {
  set points {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set largest ""
      set largest_area -1
      foreach box [$bpin getBoxes] {
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$area > $largest_area} {
          set largest $box
          set largest_area $area
        }
      }
      if {$largest ne ""} {
        set x [expr {([$largest xMin] + [$largest xMax]) / 2.0 / $scale}]
        set y [expr {([$largest yMin] + [$largest yMax]) / 2.0 / $scale}]
        lappend points [format {["%s", %.2f, %.2f]} [[$largest getTechLayer] getName] $x $y]
      }
    }
  }
  if {![llength $points]} {
    puts stderr "no block pin on $net"
    exit 1
  }
  puts "sources.$net = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
}
