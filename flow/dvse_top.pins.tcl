# ============================================================================
# dvse_top.pins.tcl    Top pins above the lanes and on the south edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Each port that reaches a lane's north pin is placed straight above it.
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set lane_top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getBBox] yMax] < $lane_top} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      place_edge_pin [$bterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [$die yMax]]
      lappend north [$bterm getName]
    }
  }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Test ports lie to the west, the stream in the middle with the clocks and
# resets at its centre, and APB to the east beside the fail log and CSR.
set south {}
foreach name {scan_in scan_out scan_mode scan_en} {
  lappend south {*}[bus_bits $name]
}
set stream_data [bus_bits s_axis_tdata]
set half        [expr {[llength $stream_data] / 2}]
lappend south {*}[lrange $stream_data 0 [expr {$half - 1}]]
foreach name {core_clk core_rst_n pin_clk pin_rst_n scan_clk apb_clk apb_rst_n} {
  lappend south {*}[bus_bits $name]
}
lappend south {*}[lrange $stream_data $half end]
foreach name {s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready \
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr irq} {
  lappend south {*}[bus_bits $name]
}

set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "Port [$bterm getName] has no place on the top's edges"
  }
}
spread_pins $south [microns [$die yMin]] [microns [$die xMin]] [microns [$die xMax]]
