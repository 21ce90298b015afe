# ==============================================================================
# dvse_top.scan.sdc    Top scan ports, sourced by each mode
# ==============================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------
if {$scan_shift} {
  set shift [at_mean_arrival scan_clk]
  set_input_delay  {*}$shift -max [expr {0.40 * $scan_period}] [get_ports {scan_in* scan_en}]
  set_input_delay  {*}$shift -min 0.0                          [get_ports {scan_in* scan_en}]
  set_output_delay {*}$shift -max [expr {0.40 * $scan_period}] $scan_outputs
  set_output_delay {*}$shift -min 0.0                          $scan_outputs
  return
}

# ------------------------------------------------------------------------------
# Functional modes
# ------------------------------------------------------------------------------
# The chains are stitched after placement, and until then scan_in reaches no
# flop and scan_out is tied low.
set stitched [llength [get_fanout -flat -from $scan_inputs -endpoints_only]]

# scan_in is held low outside shift, which takes the scan-input checks of the
# chain heads out of the functional modes.
set_case_analysis 0 $scan_inputs

# Each chain ends on a functional flop of any clock, so a stitched
# scan_out is bounded by one core_clk period instead of a budget.
if {$stitched} {
  set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}
