# supply pins of cells and memories
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails and met4 straps over the rows, met5 straps across the whole die. The met4 straps
# stop at the macro halos, since met4 over a memory would short its pins and obstructions.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $met4_strap width] \
  -pitch [dict get $met4_strap pitch] -offset [dict get $met4_strap offset] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width [dict get $met5_strap width] \
  -pitch [dict get $met5_strap pitch] -offset [dict get $met5_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 straps reach the supply bars of the memories near their east and west edges
define_pdn_grid -macro -name memories -cells [join $macro_masters |] -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

add_edge_supply_pins VPWR {met4 met5} $supply_pin_length
add_edge_supply_pins VGND {met4 met5} $supply_pin_length
