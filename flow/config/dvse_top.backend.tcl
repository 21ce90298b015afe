# ============================================================================
# dvse_top.backend.tcl     Top clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_cluster_size  20
set clock_cluster_span  30

# Each port feeds a test clock mux, whose output is the root of that clock's
# tree. The lanes' core_clk pins get a trunk of their own from that root, and
# the top's own lane mux comes off the roots while the trees are built, like
# the lane's. The top's registers are then delayed to the lane registers,
# counted as lane pin plus the lane's own mean register arrival (lane
# reports at the routed stage), and sel_clk, the stall controller, to the
# top's registers. pin_clk reaches only the lanes and the mux leg.
set clock_mux_pins      {u_sel_clock_mux.u_leg_0_gate/A u_sel_clock_mux.u_leg_1_gate/A
                         u_sel_clock_mux.u_leg_0_enable/CLK u_sel_clock_mux.u_leg_0_sync/CLK
                         u_sel_clock_mux.u_clock_1_inverter/A}
set clock_tree_roots    {core_clk u_core_test_clock_mux.u_select/Y
                         pin_clk  u_pin_test_clock_mux.u_select/Y
                         apb_clk  u_apb_test_clock_mux.u_select/Y
                         sel_clk  u_sel_clock_mux.u_output_gate/Y}
set clock_block_trunks  {core_lanes u_lane_*/core_clk}
set block_insertion     {dvse_lane {ports {core_clk core_clk} slow 352 fast 201}}
set clock_balance       {core_clk core_clk:dvse_lane core_root
                         core_clk:dvse_lane core_clk core_lanes
                         sel_clk core_clk sel_clk}
set clock_balance_groups {{core_clk core_clk:dvse_lane sel_clk}}

# The delay chain scales differently between corners from the trees it
# meets, so it stops where the larger of the two corners' gaps is least.
set clock_delay_buffer  BUFx2_ASAP7_75t_L
set clock_delay_limit   40

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 5 ps, as in the lanes.
set setup_margin        5
set hold_margin         5

# Scan chains add a hold buffer to most SI pins, which passes the repair's
# default cap of 20% of the cells.
set hold_buffer_percent 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment    0.15
set clock_min_layer     M4
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_end_iteration 64
