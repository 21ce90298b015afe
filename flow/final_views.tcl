# ============================================================================
# final_views.tcl    Routed block's abstract and timing view, one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl
source $::env(FLOW_DIR)/view_budget.tcl

# One corner is loaded, so that no view takes another corner's
# clock-to-output.
set corner $::env(CORNER)
set session_corner $corner
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
dict set corner_code typical TT
read_timing_views $corner
read_db $out_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The views constraints keep both mux legs and set no driving cell, which
# write_timing_model would count into every arc. Until they exist, the main
# mode is read and its inputs are made ideal.
set ::clock_tree_built 1
set views_sdc $::env(SDC_DIR)/$design.views.sdc
if {[file exists $views_sdc]} {
  puts "Constraints for views: $views_sdc"
  read_sdc $views_sdc
  source $rc_script
} else {
  read_mode_sdc $timing_mode
  set_drive 0 [all_inputs]
}
set_propagated_clock [all_clocks]
set_backend_parasitics
if {$stage eq "final"} {
  read_spef $out_dir/final.spef
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set view_dir $out_dir/${stage}_views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
add_input_transition $design $view_dir/${design}_$corner.lib
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
