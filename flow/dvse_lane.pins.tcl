# ============================================================================
# dvse_lane.pins.tcl    Lane pin order on the north and south edges
# ============================================================================

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Each pin's drive, drive enable and capture bits sit side by side, in pin
# order from west to east, with pin_valid in the middle.
set north {}
set drive    [bus_bits pin_drive]
set drive_en [bus_bits pin_drive_en]
set capture  [bus_bits pin_in]
for {set p 0} {$p < [llength $drive]} {incr p} {
  if {$p == [llength $drive] / 2} {
    lappend north pin_valid
  }
  lappend north [lindex $drive $p] [lindex $drive_en $p] [lindex $capture $p]
}
set die   [[ord::get_db_block] getDieArea]
set west  [microns [$die xMin]]
set east  [microns [$die xMax]]
spread_pins $north [microns [$die yMax]] $west $east

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Records and configuration face the top's logic to the west, the row data
# from the bank pair below enters in the middle, and clocks, mode and test
# pins lie to the east.
set south {}
foreach name {rec_data rec_valid rec_ready cfg_rdata cfg_ack cfg_req cfg_write cfg_addr cfg_wdata} {
  lappend south {*}[bus_bits $name]
}
foreach name {vec_rst vec_push vec_data} {
  lappend south {*}[bus_bits $name]
}
foreach name {lane_run lane_rst core_clk pin_clk clock_select clock_force clock_select_done \
    core_rst_n pin_rst_n scan_mode scan_en scan_in scan_out} {
  lappend south {*}[bus_bits $name]
}
set placed [concat $north $south]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "Port [$bterm getName] has no place on the lane's edges"
  }
}
spread_pins $south [microns [$die yMin]] $west $east
