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
# Clock gates move to the middle of their registers when they lie farther
# from it than this, in um (cts.tcl).
set clock_gate_move_distance 20.0

# Each port feeds a test clock mux, whose output is the root of that clock's
# tree. The lanes' core_clk and pin_clk pins get a balanced trunk of their
# own from that root (clock_trunks.tcl), which runs along the gap between
# the SRAM band and the lanes, and the top's own lane mux takes both clocks
# from the nearest trunk leaf, as late as the lanes' muxes take them. The
# mux comes off the roots while the trees are built, like the lane's.
# The top's registers are then delayed to the lane registers, counted as
# lane pin plus the lane's own mean register arrival (lane reports at the
# routed stage), and sel_clk, the stall controller, to the lane registers
# as well, since it hangs on the trunk like the lanes. pin_clk reaches only the lanes and the mux leg, so it has no
# tree of its own.
set clock_mux_pins      {u_sel_clock_mux.u_leg_0_gate/A u_sel_clock_mux.u_leg_1_gate/A
                         u_sel_clock_mux.u_leg_0_enable/CLK u_sel_clock_mux.u_leg_0_sync/CLK
                         u_sel_clock_mux.u_clock_1_inverter/A}
set clock_mux_flop_pins {}
set clock_tree_roots    {core_clk u_core_test_clock_mux.u_select/Y
                         apb_clk  u_apb_test_clock_mux.u_select/Y
                         sel_clk  u_sel_clock_mux.u_output_gate/Y}
set clock_trunks        {core_lanes u_lane_*/core_clk
                         pin_lanes  u_lane_*/pin_clk}
set clock_root_gates    {}
set clock_gate_sizes    {}
set clock_gate_upsize   {}
set clock_trunk_buffer  BUFx16f_ASAP7_75t_L
set clock_trunk_offset  4.32

# The lanes count as their core_clk pin plus their own mean register
# arrival, measured on the routed lane at each corner.
set lane_insertion [dict create ports {core_clk core_clk}]
foreach corner {slow fast} {
  set file [open [lindex [block_views] 0]/dvse_lane_$corner.insertion]
  dict set lane_insertion $corner [string trim [read $file]]
  close $file
}
set block_insertion     [dict create dvse_lane $lane_insertion]
# The top's own registers get no delay at their root: a root delay moves
# the late registers with the early ones, and run r29's tree stage, with the
# gates at their registers, read the top's latest register at 525 ps and
# the lanes at 526 ps at SS, where five root buffers to bring the mean up
# took the latest to 617 ps. The leaf delays (dvse_top.clock.tcl) raise
# the early leaves alone.
set clock_balance       {core_clk:dvse_lane core_clk core_lanes
                         sel_clk core_clk:dvse_lane sel_clk}
set clock_balance_groups {{core_clk core_clk:dvse_lane sel_clk}}

# The delay chain scales differently between corners from the trees it
# meets, so it stops where the larger of the two corners' gaps is least.
set clock_delay_buffer  BUFx2_ASAP7_75t_L
set clock_delay_limit   40

# Only the tree's buffers and inverters are held through the repairs, since
# the top's clock gates have enable nets that need buffering.
set clock_held_cells    {^(BUF|INV|CKINV|HB)}

# Leaves that arrive early get up to this many delay buffers ahead of their
# driver (dvse_top.clock.tcl).
set clock_leaf_delay_limit 8

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 5 ps, as in the lanes.
set setup_margin        5
set hold_margin         5

# The routed repair keeps a little more setup margin for the extraction's
# spread.
set eco_setup_margin    10
set eco_hold_margin     5

# Scan chains add a hold buffer to most SI pins, which passes the repair's
# default cap of 20% of the cells.
set hold_buffer_percent 40

# The global-route estimate of the long bank-channel nets read the SRAM
# write data 340 ps short on thousands of endpoints, where the tree stage
# had met setup, and the repair there inserted some 4,000 buffers an hour
# without converging. Setup is therefore repaired on the extracted wires of
# the routed level (eco.tcl) and not on the global routes.
set global_route_setup_repair 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment    0.15
set clock_min_layer     M4
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_end_iteration 64
