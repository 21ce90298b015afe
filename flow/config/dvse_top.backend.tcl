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
# tree. The lanes hang on the core_clk and pin_clk trees as macros, which the
# builder balances by the insertion delay in their views. The top's own lane
# mux comes off the roots while the trees are built, like the lane's, and its
# output (sel_clk, the stall controller) is then delayed to the core_clk
# registers, which meet the lane registers.
set clock_mux_pins      {u_sel_clock_mux.u_leg_0_gate/A u_sel_clock_mux.u_leg_1_gate/A
                         u_sel_clock_mux.u_leg_0_enable/CLK u_sel_clock_mux.u_leg_0_sync/CLK
                         u_sel_clock_mux.u_clock_1_inverter/A}
set clock_tree_roots    {core_clk u_core_test_clock_mux.u_select/Y
                         pin_clk  u_pin_test_clock_mux.u_select/Y
                         apb_clk  u_apb_test_clock_mux.u_select/Y
                         sel_clk  u_sel_clock_mux.u_output_gate/Y}
set clock_balance       {sel_clk core_clk}
set clock_balance_groups {{core_clk sel_clk}}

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
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route_end_iteration 64
