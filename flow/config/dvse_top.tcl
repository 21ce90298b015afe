# ============================================================================
# dvse_top.tcl    Top level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_blackboxes    {dvse_lane fakeram_256x128}
set clock_gate_min_bits 4
set synth_period        888.9

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts the lanes and SRAMs as instances.
set core_utilization    52
set aspect_ratio        0.5
set hardened            0
set core_margin         2.16
set min_routing_layer   M2
set max_routing_layer   M7
set pin_layer_vertical  M5
set tap_distance        25
set macro_row_halo      {2.16 2.16}

# Lanes along the north core edge, bank pairs below them
set lane_master         dvse_lane
set lane_channel        10.368
set lane_halo           1.08
set bank_gap            17.28
set bank_channel        12.096
set sram_halo           2.16
set bank_sram_pattern   {^u_bank_pair_(\d+)\.u_bank_(even|odd)\.}
set fail_log_pattern    {u_log_sram\.}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         8
set scan_chain_limit    1200
set scan_first_port     40

# The clock mux enable and select flops stay out of scan.
set scan_exclude        {*clock_mux*}
set sync_stages         {*_sync.stage*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set rail_pitch          0.54
set strap_m5            {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6            {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7            {width 0.544 spacing 0.224 pitch 10.80 offset 2.000}
set supply_pin_layer    M7
set via_cut_pitch_m6_m7 {0.34 0.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set timing_mode         lockstep
set max_fanout          {}
