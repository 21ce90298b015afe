# ==============================================================================
# dvse_lane.lockstep.sdc    Lane constraints in lockstep mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_period 888.9
set pin_period  1250.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pin_clk  -period $pin_period  [get_ports pin_clk]

# lane_clk is core_clk behind the lane mux. The clock is combinational so that
# its latency runs through the leg gates and not through the enable flops.
create_generated_clock -name lane_clk -combinational -divide_by 1 \
  -source [get_ports core_clk] -master_clock core_clk \
  [get_pins u_clock_mux.u_output_gate/Y]

# Leg 1 is held closed in lockstep, so pin_clk is stopped at its gate output
# and clocks only the leg-1 enable flops.
set_sense -type clock -stop_propagation -clocks [get_clocks pin_clk] \
  [get_pins u_clock_mux.u_leg_1_gate/Y]

set_clock_uncertainty -setup 26.67 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -setup 37.5  [get_clocks pin_clk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# scan_mode and scan_en are low in the functional modes, which opens mux leg 0
# to its enable flop and takes every flop and clock gate out of shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Core side interface, core_clk
# ------------------------------------------------------------------------------
set core         [at_mean_arrival core_clk]
set core_inputs  [get_ports {vec_rst vec_push vec_data* rec_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {rec_valid rec_data* cfg_ack cfg_rdata*}]

set_input_delay  {*}$core -max [expr {0.60 * $core_period}] $core_inputs
set_input_delay  {*}$core -min 0.0                          $core_inputs
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0.0                          $core_outputs

# ------------------------------------------------------------------------------
# Stall broadcast and pins, lane_clk
# ------------------------------------------------------------------------------
set lane        [at_mean_arrival lane_clk]
set stall       [get_ports {lane_run lane_rst}]
set pin_outputs [get_ports {pin_drive* pin_valid}]
set pin_inputs  [get_ports pin_in*]

# The stall broadcast gets 45% of the period outside the lane, since the top
# drives it from one register straight up the channel, while inside it fans
# out to the reset of about 800 flops.
set_input_delay  {*}$lane -max [expr {0.45 * $core_period}] $stall
set_input_delay  {*}$lane -min 0.0                          $stall
set_output_delay {*}$lane -max [expr {0.50 * $core_period}] $pin_outputs
set_output_delay {*}$lane -min 0.0                          $pin_outputs
set_input_delay  {*}$lane -max [expr {0.40 * $core_period}] $pin_inputs
set_input_delay  {*}$lane -min 0.0                          $pin_inputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
set scan_shift 0
source [file join [file dirname [info script]] dvse_lane.scan.sdc]

# ------------------------------------------------------------------------------
# Clock mux controls and raw resets
# ------------------------------------------------------------------------------
# The raw resets, clock_select and clock_force reach the mux flops without a
# clock of their own (leg-1 clear, enable requests), so each path is bounded
# by one core_clk period and has no hold check.
set mux_inputs [get_ports {core_rst_n pin_rst_n clock_select clock_force}]
set_max_delay $core_period -ignore_clock_latency -from $mux_inputs
set_false_path -hold -from $mux_inputs

# clock_select_done is resynchronized at the top, so it is bounded like the
# mux inputs and has no hold check.
set_max_delay $core_period -ignore_clock_latency -to [get_ports clock_select_done]
set_false_path -hold -to [get_ports clock_select_done]

# Each leg's first enable stage reads the other leg's enable flop, which runs
# on the other clock. The paths are bounded by one core_clk period.
set leg_0_request [get_pins u_clock_mux.u_leg_0_sync/D]
set leg_1_request [get_pins u_clock_mux.u_leg_1_sync/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pin_clk]  -to $leg_0_request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $leg_1_request
set_false_path -hold -from [get_clocks pin_clk]  -to $leg_0_request
set_false_path -hold -from [get_clocks core_clk] -to $leg_1_request
