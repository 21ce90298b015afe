# ============================================================================
# place.tcl    Design repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint 4_1_global_place.odb $corners
read_mode_sdc $timing_mode
free_test_controls
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {[llength $max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high_cell/H]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cell counts and threshold voltage mix
# ----------------------------------------------------------------------------
set counts [dict create cells 0 area 0.0 flops 0 LVT 0 RVT 0 SLVT 0]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -regexp -- [$master getName] {
    {_SL$} {dict incr counts SLVT}
    {_L$}  {dict incr counts LVT}
    default {dict incr counts RVT}
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    dict incr counts flops
  }
}
file mkdir $out_dir/reports
set file [open $out_dir/reports/cells.rpt w]
puts $file [format "cells %d  area %.1f um2  flops %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" \
  [dict get $counts cells] [dict get $counts area] [dict get $counts flops] [dict get $counts LVT] \
  [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $file

report_design_area
report_worst_slack -max
report_tns
save_checkpoint 4_place.odb
write_verilog $out_dir/4_place.v
