# ============================================================================
# dvse_lane.backend.tcl    Lane clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_cluster_size  20
set clock_cluster_span  30

# The mux legs and their enable flops come off the port nets while the
# trees are built and stay on the ports, since each enable must settle within
# half a cycle of its own leg. In lockstep the core_clk registers are then
# delayed to the lane registers' mean arrival behind the mux.
set clock_mux_pins      {u_clock_mux.u_leg_0_gate/A u_clock_mux.u_leg_1_gate/A
                         u_clock_mux.u_leg_0_enable/CLK u_clock_mux.u_leg_0_sync/CLK
                         u_clock_mux.u_clock_1_inverter/A}
set clock_tree_roots    {}

# Left to the builder, the stall gate sat three buffers down the gates' tree
# of lane_clk_free, and its branch set the depth to which every other lane
# branch was padded. It is therefore driven from the mux output, beside the
# lane tree's roots, through one shared root buffer, and its registers are
# balanced against the other lane_clk registers afterwards. The gates drive
# long wires to their trees' roots, so the stall gate is an ICGx4 and the
# synthesized ICGx1 gates become ICGx2.
set clock_root_gates       {u_stall_gate.u_gate}
set clock_gate_clock       lane_clk
set clock_gate_root_buffer BUFx16f_ASAP7_75t_L
set clock_gate_sizes       {u_stall_gate.u_gate ICGx4}
set clock_gate_upsize      {ICGx1 ICGx2}
set clock_trunks        {}

# The leg-0 enable flops take core_clk from a buffer of their own rather than
# from the port net itself.
set clock_mux_flop_pins   {u_clock_mux.u_leg_0_enable/CLK u_clock_mux.u_leg_0_sync/CLK}
set clock_mux_flop_buffer BUFx4_ASAP7_75t_L
set block_insertion     {}
set clock_balance       {core_clk lane_clk core_clk}
set clock_balance_groups {{core_clk lane_clk}}

# The gap behind the mux is much the same at both corners, because the lane
# tree carries more wire, while the delay chain is twice as slow at the slow
# corner. The chain therefore stops where the larger of the two gaps is least.
set clock_delay_buffer  BUFx2_ASAP7_75t_L
set clock_delay_limit   40

# Every driver of a clock net is held through the repairs.
set clock_held_cells    {.}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 5 ps in the block because flat timing reads hold inside a
# partition a few picoseconds worse than the block alone. A larger margin
# would buffer most scan inputs (1,500 of them lie within 10 ps).
set setup_margin        5
set hold_margin         5

# The routed repair keeps a little more setup margin for the extraction's
# spread, and 6 ps of hold for the few picoseconds that flat timing reads
# worse inside the top than in the block alone.
set eco_setup_margin    10
set eco_hold_margin     6

# Scan chains add a hold buffer to most SI pins, which passes the repair's
# default cap of 20% of the cells.
set hold_buffer_percent 40

# Setup is repaired on the global routes as well as after the tree.
set global_route_setup_repair 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment    0.15
set clock_min_layer     M4
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_end_iteration 64
