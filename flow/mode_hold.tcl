# ============================================================================
# mode_hold.tcl    Design rules and hold repair, one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

# One corner is loaded, as at sign-off. With both, lane_clk's latency mixes
# the corners, and repair chases hold misses that no single corner has.
set mode   $::env(MODE)
set corner $::env(CORNER)
set session_corner $corner
load_checkpoint $::env(FROM).odb $corner
set ::clock_tree_built 1
read_mode_sdc $mode
set_backend_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set routed [grt::have_routes]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Nets held constant in the functional modes (scan_en above all) are timed
# and buffered only in shift.
repair_design

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

if {$routed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
save_checkpoint $::env(TO).odb
