# ==============================================================================
# dvse_lane.freerun.sdc    Lane constraints in freerun mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_period 888.9
set pin_period  1250.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pin_clk  -period $pin_period  [get_ports pin_clk]

# lane_clk is pin_clk behind the lane mux. The clock is combinational so that
# its latency runs through the leg gates and not through the enable flops.
create_generated_clock -name lane_clk -combinational -divide_by 1 \
  -source [get_ports pin_clk] -master_clock pin_clk \
  [get_pins u_clock_mux.u_output_gate/Y]

# Leg 0 is held closed in freerun, so core_clk is stopped at its gate output
# and clocks the core side and the leg-0 enable flops only.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins u_clock_mux.u_leg_0_gate/Y]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5  [get_clocks {pin_clk lane_clk}]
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
set_input_delay  {*}$lane -max [expr {0.45 * $pin_period}] $stall
set_input_delay  {*}$lane -min 0.0                         $stall
set_output_delay {*}$lane -max [expr {0.50 * $pin_period}] $pin_outputs
set_output_delay {*}$lane -min 0.0                         $pin_outputs
set_input_delay  {*}$lane -max [expr {0.40 * $pin_period}] $pin_inputs
set_input_delay  {*}$lane -min 0.0                         $pin_inputs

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

# ------------------------------------------------------------------------------
# Crossings between core_clk and lane_clk
# ------------------------------------------------------------------------------
# The stall controller at the top lets a lane pop a row only after the row's
# push has passed its Gray synchronizer, so the FIFO words are stable when the
# read register takes them. The path is bounded by one core_clk period.
set fifo_words [get_cells u_vector_fifo.g_row*.word*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks lane_clk]
set_false_path -hold -from $fifo_words -to [get_clocks lane_clk]

# Record FIFO pointers cross in Gray code through two-flop synchronizers.
set write_pointer_sync [get_cells u_fail_record.u_write_pointer_sync.stage*]
set read_pointer_sync  [get_cells u_fail_record.u_read_pointer_sync.stage*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk] -to $write_pointer_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks lane_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# A record word is read only once the synchronized write pointer shows it.
set record_words [get_cells u_fail_record.g_row*.word*]
set_max_delay $core_period -ignore_clock_latency -from $record_words -to [get_clocks core_clk]
set_false_path -hold -from $record_words -to [get_clocks core_clk]

# The register handshake toggles cross through two-flop synchronizers.
set request_sync     [get_cells u_lane_csr.u_request_sync.stage*]
set acknowledge_sync [get_cells u_lane_csr.u_acknowledge_sync.stage*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $request_sync
set_false_path -hold -from [get_clocks lane_clk] -to $acknowledge_sync

# The access fields and the read data are held from before their toggle is
# sent until after it is seen on the other side.
set access_fields [get_cells u_lane_csr.access_*]
set read_data     [get_cells u_lane_csr.read_data*]
set_max_delay $core_period -ignore_clock_latency -from $access_fields -to [get_clocks lane_clk]
set_max_delay $core_period -ignore_clock_latency -from $read_data     -to [get_clocks core_clk]
set_false_path -hold -from $access_fields -to [get_clocks lane_clk]
set_false_path -hold -from $read_data     -to [get_clocks core_clk]

# lane_rst comes from the top on the lane clock, and the core side only
# watches it through a synchronizer. Its bound is one period of the clock that
# launches it, because each level of lane_rst is held for 8 of those cycles
# and the core side waits to see it rise and fall.
set lane_reset_sync [get_cells u_lane_csr.u_lane_reset_sync.stage*]
set_max_delay $pin_period -ignore_clock_latency -from [get_ports lane_rst] -to $lane_reset_sync
set_false_path -hold -from [get_ports lane_rst] -to $lane_reset_sync
