# ============================================================================
# abstract.tcl    Lane abstract and timing view for one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set trial  $out_dir/views/trial_tree.odb

# ----------------------------------------------------------------------------
# Trial clock tree
# ----------------------------------------------------------------------------
# The placed lane has no clock tree, and its unbuffered clock nets would put
# nanoseconds of insertion delay into the model. The first corner builds a
# tree in a copy of the database that the other corners then read, so every
# view carries one tree and an insertion delay near the final one.
if {$corner eq [lindex $view_corners 0]} {
  load_checkpoint 4_place.odb $corner
  read_mode_sdc views
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
  file mkdir $out_dir/views
  write_db $trial
} else {
  read_timing_views $corner
  read_db $trial
  read_mode_sdc views
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The views SDC holds both clocks and no driving cell, because the model
# would count a driving cell into every arc and hide hold at the top.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
