# ============================================================================
# detail_route.tcl    Detailed routing within the level's layers
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

load_checkpoint 6_1_global_route.odb $corners
set ::clock_tree_built 1
read_mode_sdc $timing_mode
set_backend_parasitics
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
file mkdir $out_dir/reports
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_end_iteration -output_drc $out_dir/reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
save_checkpoint 6_route.odb
