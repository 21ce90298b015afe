# ============================================================================
# kit.tcl    ASAP7 files, corners and cell choices
# ============================================================================

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir  [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# The first flavour gives the flops, ties and clock cells.
set vt_flavours  {LVT RVT SLVT}
set vt_suffix    [dict create LVT L RVT R SLVT SL]
set primary_vt   [dict get $vt_suffix [lindex $vt_flavours 0]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set corners      {slow fast}
set view_corners {slow typical fast}
set corner_code  [dict create slow SS typical TT fast FF]

proc corner_libs {corner} {
  set code [dict get $::corner_code $corner]
  set files {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib]]
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------
set tech_lef      $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach vt $vt_flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set sram_master   fakeram_256x128
set sram_lef      $kit_dir/lef/$sram_master.lef
set sram_lib      $kit_dir/lib/NLDM/$sram_master.lib
set site_name     asap7sc7p5t
set rc_script     $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH.
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*]
set clock_gate_cell   ICGx1_ASAP7_75t_$primary_vt
set tie_high_cell     TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell      TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell       BUFx2_ASAP7_75t_$primary_vt
set tap_cell          TAPCELL_ASAP7_75t_$primary_vt
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set scan_twins        [dict create DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3]

# ABC maps against a load of four BUFx2 inputs (fF).
set abc_load          3.898

# ----------------------------------------------------------------------------
# Grids shared by both levels
# ----------------------------------------------------------------------------
# Macro origins sit on these steps so that the rows and the M1 to M7 tracks
# of a block line up with those of the level above.
set grid_x          1.728
set grid_y          8.640

# Block outlines are whole sites and row pairs.
set outline_step_x  0.432
set outline_step_y  0.540
