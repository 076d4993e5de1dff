# Routed parasitics by OpenROAD's extraction, as the sign-off run takes them. This runs
# in openroad, which cannot read the router's database, so it reads the final DEF.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# contact and via resistances of the kit, in ohms per cut
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one SPEF for each corner, with the kit's RC rules of that corner
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {ss max tt nom ff min}
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
  write_spef $::env(SPEF_$corner)
}
