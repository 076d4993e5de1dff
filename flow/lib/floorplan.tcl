proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# lowest y at or above y_min that puts the top edge at the track offset
proc y_on_tracks {y_min height} {
  set pitch $::macro_track_pitch
  set offset $::macro_track_offset
  set top [expr {ceil(($y_min + $height - $offset) / $pitch - 1e-6) * $pitch + $offset}]
  expr {round(($top - $height) * 1000) / 1000.0}
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# x and y are the lower left corner of the placed outline
proc place_fixed_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-3s at %8.2f %8.2f to %8.2f %8.2f" [plain_name [$inst getName]] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  return $blockage
}

# a pin shape at a held place, corners in database units
proc place_held_pin {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "held pin $name is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
