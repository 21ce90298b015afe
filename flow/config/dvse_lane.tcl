# ============================================================================
# dvse_lane.tcl    Lane partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_blackboxes    {}
set clock_gate_min_bits 4
set synth_period        888.9

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization    58
set aspect_ratio        3.0
set hardened            1
set core_margin         1.08
set min_routing_layer   M2
set max_routing_layer   M6
set pin_layer_vertical  M5
set tap_distance        25
set macro_row_halo      {2.16 2.16}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         5
set scan_chain_limit    1200
set scan_first_port     0

# The clock mux enable and select flops stay out of scan.
set scan_exclude        {*u_clock_mux*}
set sync_stages         {*_sync.stage*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set rail_pitch          0.54
set strap_m5            {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6            {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set supply_pin_layer    M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.68
set timing_mode         lockstep

# The reset decode drove 86 fail-counter registers across the lane from one
# buffer, 170 ps of wire to the last, and lane_rst missed setup at SS by 7.6
# ps (run r23). The design repair splits such nets.
set max_fanout          32
