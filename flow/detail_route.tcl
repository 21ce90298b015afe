# ============================================================================
# detail_route.tcl    Detailed routing within the level's layers
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

load_checkpoint 6_1_global_route.odb $corners
set ::clock_tree_built 1
read_mode_sdc $timing_mode
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
file mkdir $out_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/reports/route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
save_checkpoint 6_route.odb
