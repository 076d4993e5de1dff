# netlist names may escape their brackets and dots
proc plain_name {name} {
  string map {\\ ""} $name
}

# brackets in a pattern are literal, as in bus and array names
proc find_macros {master pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found [list [plain_name [$inst getName]] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc find_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  lindex $found 0
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        incr matched
      }
    }
    if {!$matched} {
      error "no port matches $pattern"
    }
  }
  lsort -unique $names
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}
