# Block pins only where the straps meet the die edge, so that the supply enters from the
# edge as it will at the top level, and drop analysis sees those points as its sources.
proc add_edge_supply_pins {net_name layers length} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set die [$block getDieArea]
  set reach [dbu $length]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set ends {}
      if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$x1 <= [$die xMin]} { lappend ends [list $x1 $y1 [expr {$x1 + $reach}] $y2] }
        if {$x2 >= [$die xMax]} { lappend ends [list [expr {$x2 - $reach}] $y1 $x2 $y2] }
      } else {
        if {$y1 <= [$die yMin]} { lappend ends [list $x1 $y1 $x2 [expr {$y1 + $reach}]] }
        if {$y2 >= [$die yMax]} { lappend ends [list $x1 [expr {$y2 - $reach}] $x2 $y2] }
      }
      foreach end $ends {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$end
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no strap of $net_name reaches the die edge on $layers"
  }
  puts "power: $count block pins on $net_name"
}
