# ==============================================================================
# dvse_lane.shift.sdc    Lane constraints in scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set scan_period 10000.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The top's test clock muxes put scan_clk on both lane clock inputs.
create_clock -name scan_clk -period $scan_period [get_ports {core_clk pin_clk}]

# scan_mode holds mux leg 0 open and leg 1 closed, so lane_clk is scan_clk
# through leg 0. The clock is combinational so that its latency runs through
# the leg gates and not through the enable flops.
create_generated_clock -name lane_clk -combinational -divide_by 1 \
  -source [get_ports core_clk] -master_clock scan_clk \
  [get_pins u_clock_mux.u_output_gate/Y]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk lane_clk}]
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

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Core side interface, scan_clk
# ------------------------------------------------------------------------------
set core         [at_mean_arrival scan_clk]
set core_inputs  [get_ports {vec_rst vec_push vec_data* rec_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {rec_valid rec_data* cfg_ack cfg_rdata*}]

set_input_delay  {*}$core -max [expr {0.60 * $scan_period}] $core_inputs
set_input_delay  {*}$core -min 0.0                          $core_inputs
set_output_delay {*}$core -max [expr {0.60 * $scan_period}] $core_outputs
set_output_delay {*}$core -min 0.0                          $core_outputs

# ------------------------------------------------------------------------------
# Stall broadcast and pins, lane_clk
# ------------------------------------------------------------------------------
set lane        [at_mean_arrival lane_clk]
set stall       [get_ports {lane_run lane_rst}]
set pin_outputs [get_ports {pin_drive* pin_valid}]
set pin_inputs  [get_ports pin_in*]

set_input_delay  {*}$lane -max [expr {0.60 * $scan_period}] $stall
set_input_delay  {*}$lane -min 0.0                          $stall
set_output_delay {*}$lane -max [expr {0.50 * $scan_period}] $pin_outputs
set_output_delay {*}$lane -min 0.0                          $pin_outputs
set_input_delay  {*}$lane -max [expr {0.40 * $scan_period}] $pin_inputs
set_input_delay  {*}$lane -min 0.0                          $pin_inputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
set scan_shift 1
source [file join [file dirname [info script]] dvse_lane.scan.sdc]

# ------------------------------------------------------------------------------
# Clock mux controls and raw resets
# ------------------------------------------------------------------------------
# The raw resets, clock_select and clock_force reach the mux flops without a
# clock of their own (leg-1 clear, enable requests), so each path is bounded
# by one scan_clk period and has no hold check.
set mux_inputs [get_ports {core_rst_n pin_rst_n clock_select clock_force}]
set_max_delay $scan_period -ignore_clock_latency -from $mux_inputs
set_false_path -hold -from $mux_inputs

# clock_select_done is resynchronized at the top, so it is bounded like the
# mux inputs and has no hold check.
set_max_delay $scan_period -ignore_clock_latency -to [get_ports clock_select_done]
set_false_path -hold -to [get_ports clock_select_done]
