# ============================================================================
# dvse_lane.pdn.tcl    Lane rails, straps and supply pins
# ============================================================================

# Rails on M1 and M2, straps on M5 and M6, and supply pins on the M6 straps,
# which the top joins from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap lane M5 $strap_m5
strap lane M6 $strap_m6
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
