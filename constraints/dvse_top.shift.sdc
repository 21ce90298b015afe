# ==============================================================================
# dvse_top.shift.sdc    Top constraints in scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set scan_period 10000.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# scan_mode puts scan_clk on the core, pin and APB roots through the test
# clock muxes, so it is the only clock of this mode.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# scan_mode holds leg 0 of the top's lane mux open and leg 1 closed, so
# sel_clk is scan_clk through leg 0. The clock is combinational so that its
# latency runs through the leg gates and not through the enable flops.
create_generated_clock -name sel_clk -combinational -divide_by 1 \
  -source [get_ports scan_clk] -master_clock scan_clk \
  [get_pins u_sel_clock_mux.u_output_gate/Y]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk sel_clk}]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# scan_mode is high throughout shift. scan_en stays free and is timed as a
# scan_clk input, since the tester lowers it for the capture pulse.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# fakeram_256x128 has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Vector stream and APB, scan_clk
# ------------------------------------------------------------------------------
set shift         [at_mean_arrival scan_clk]
set logic_inputs  [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid
                              apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set logic_outputs [get_ports {s_axis_tready apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$shift -max [expr {0.40 * $scan_period}] $logic_inputs
set_input_delay  {*}$shift -min 0.0                          $logic_inputs
set_output_delay {*}$shift -max [expr {0.40 * $scan_period}] $logic_outputs
set_output_delay {*}$shift -min 0.0                          $logic_outputs

# ------------------------------------------------------------------------------
# Pins, sel_clk
# ------------------------------------------------------------------------------
set sel         [at_mean_arrival sel_clk]
set pin_outputs [get_ports {pin_drive* pin_valid*}]
set pin_inputs  [get_ports pin_in*]

set_output_delay {*}$sel -max [expr {0.40 * $scan_period}] $pin_outputs
set_output_delay {*}$sel -min 0.0                          $pin_outputs
set_input_delay  {*}$sel -max [expr {0.40 * $scan_period}] $pin_inputs
set_input_delay  {*}$sel -min 0.0                          $pin_inputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
set scan_shift 1
source [file join [file dirname [info script]] dvse_top.scan.sdc]

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------
# The lane views hold arcs from both clock pins, which both carry scan_clk
# here. scan_mode closes leg 1 of every lane mux, so the pin_clk arcs of the
# lane-clock pins and of the chains behind the mux never launch or capture
# and are disabled.
set lane_view [get_lib_cells */dvse_lane]
set_disable_timing -from pin_clk -to pin_drive    $lane_view
set_disable_timing -from pin_clk -to pin_drive_en $lane_view
set_disable_timing -from pin_clk -to pin_valid    $lane_view
set_disable_timing -from pin_clk -to pin_in       $lane_view
set_disable_timing -from pin_clk -to lane_run     $lane_view
set_disable_timing -from pin_clk -to lane_rst     $lane_view
set_disable_timing -from pin_clk -to scan_in      $lane_view
set_disable_timing -from pin_clk -to scan_out     $lane_view
set_disable_timing -from pin_clk -to scan_en      $lane_view

# ------------------------------------------------------------------------------
# Raw resets
# ------------------------------------------------------------------------------
# The resets assert without a clock and are released through synchronizers,
# and leg 1 of every mux takes them raw as a clear. Each path is bounded by
# one scan_clk period and has no hold check.
set resets [get_ports {core_rst_n pin_rst_n apb_rst_n}]
set_max_delay $scan_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
