# ============================================================================
# global_place.tcl    Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint 3_pdn.odb $corners
read_mode_sdc $timing_mode
free_test_controls
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $buffer_cell
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_checkpoint 4_1_global_place.odb
