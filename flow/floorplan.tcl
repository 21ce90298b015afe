# ============================================================================
# floorplan.tcl    Outline, pins, macros, taps and scan flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views $corners
read_verilog $out_dir/1_synth.v
link_design $design

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The area counts each flop at the size of its scan twin, so that the
# utilization holds once the flops are swapped below.
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [regsub {_ASAP7_75t_.*$} [$master getName] ""]
  if {[dict exists $scan_twins $cell]} {
    set suffix [regsub {^.*_ASAP7_75t_} [$master getName] ""]
    set master [[ord::get_db] findMaster [dict get $scan_twins $cell]_ASAP7_75t_$suffix]
  }
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area   [expr {$design_area / ($core_utilization / 100.0)}]

# The aspect ratio holds for the outline, whose width w solves
# (w - 2m)(r w - 2m) = core area.
set margin_sum  [expr {2.0 * $core_margin * (1 + $aspect_ratio)}]
set die_width   [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $aspect_ratio \
  * (4 * $core_margin ** 2 - $core_area))) / (2 * $aspect_ratio)}]
set die_width   [snap_up $die_width [expr {$hardened ? $outline_step_x : $grid_x}]]

# A level that holds blocks keeps their lower edge on the macro grid when
# their top edge is flush with its core's top edge.
if {$hardened} {
  set die_height [expr {round($aspect_ratio * $die_width / $outline_step_y) * $outline_step_y}]
  set core_top   [expr {$die_height - $core_margin}]
} else {
  set block_height 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set block_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
  }
  set core_top   [expr {$block_height + round(($aspect_ratio * $die_width - $core_margin \
    - $block_height) / $grid_y) * $grid_y}]
  set die_height [expr {$core_top + $core_margin}]
}
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $tracks_script

puts [format "Design area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $design_area $die_width $die_height [expr {$die_width - 2 * $core_margin}] \
  [expr {$core_top - $core_margin}]]

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
foreach part {macros pins} {
  set script $::env(FLOW_DIR)/$design.$part.tcl
  if {[file exists $script]} {
    source $script
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
save_checkpoint 2_floorplan.odb
