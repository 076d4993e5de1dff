read_db $::env(LAYOUT_DB)

# standard cells without a signal output (taps, fill, decap, antenna diodes) carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set drives 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
        set drives 1
      }
    }
    if {!$drives} {
      lappend physical_masters [$master getName]
    }
  }
}

set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_masters} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "physical cell $name: $count"
}

write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)
