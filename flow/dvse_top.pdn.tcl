# ============================================================================
# dvse_top.pdn.tcl    Top rails, straps, SRAM and lane connections
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 straps cross the SRAMs' M4 supply pins, and the M7 straps run over the
# whole die, lanes included, as the supply pins of the level.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap top M5 $strap_m5
strap top M6 $strap_m6
strap top M7 $strap_m7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lanes' M6 supply pins are joined only by vias from the M7 straps above.
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE \
  -halo [lrepeat 4 $lane_halo]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7
