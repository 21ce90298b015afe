# ============================================================================
# dvse_top.macros.tcl    Lanes, bank pairs and fail-log SRAM
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lane i sits i-th from the west, flush with the north core edge, all in R0.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
lassign [master_size [lindex $lanes 0]] lane_width lane_height

# The channel is widened to the next pitch on the macro grid.
set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] $grid_x]
set lane_span  [expr {[llength $lanes] * $lane_pitch - ($lane_pitch - $lane_width)}]
set lane_left  [snap_down [expr {($core_left + $core_right - $lane_span) / 2}] $grid_x]
set lane_y     [expr {$core_top - $lane_height}]
set lane_x     {}
foreach inst $lanes {
  set x [expr {$lane_left + [llength $lane_x] * $lane_pitch}]
  place_block $inst $x $lane_y R0
  lappend lane_x $x
}
puts [format "Lanes: %.3f x %.3f um, pitch %.3f um, channel %.3f um, west edge %.3f um" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}] $lane_left]

# ----------------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------------
# Below each lane, the even bank is mirrored so that both banks face their
# pins toward the channel between them, which holds the pair's logic. SRAM
# origins stay on whole sites and rows, and on the M4 track pitch of their pins.
set sram_step_x 0.432
set sram_step_y 2.160
set banks       [dict create]
set fail_log    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[regexp $bank_sram_pattern [$inst getName] -> index parity]} {
    dict set banks $index $parity $inst
  } elseif {[regexp $fail_log_pattern [$inst getName]]} {
    lappend fail_log $inst
  } else {
    error "SRAM [$inst getName] belongs to no bank pair and is not the fail log"
  }
}
if {[dict size $banks] != [llength $lanes] || [llength $fail_log] != 1} {
  error "Expected [llength $lanes] bank pairs and one fail-log SRAM"
}

lassign [master_size [lindex $fail_log 0]] sram_width sram_height
set bank_y [snap_down [expr {$lane_y - $bank_gap - $sram_height}] $sram_step_y]
dict for {index pair} $banks {
  set centre [expr {[lindex $lane_x $index] + $lane_width / 2}]
  set even_x [snap_down [expr {$centre - $bank_channel / 2 - $sram_width}] $sram_step_x]
  set odd_x  [snap_up [expr {$centre + $bank_channel / 2}] $sram_step_x]
  place_block [dict get $pair even] $even_x $bank_y MY
  place_block [dict get $pair odd]  $odd_x  $bank_y R0
}

# ----------------------------------------------------------------------------
# Fail log
# ----------------------------------------------------------------------------
# Flush with the east core edge in the bank band, pins facing west.
set log_x [snap_down [expr {$core_right - $sram_width}] $sram_step_x]
place_block [lindex $fail_log 0] $log_x $bank_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels between lanes and between back-to-back bank pairs are left to
# buffers, so the placer does not crowd their mouths with logic.
for {set i 1} {$i < [llength $lanes]} {incr i} {
  set left  [expr {[lindex $lane_x [expr {$i - 1}]] + $lane_width}]
  set right [lindex $lane_x $i]
  create_blockage -region [list $left $lane_y $right $core_top] -soft
}
set pairs [lsort -integer [dict keys $banks]]
for {set i 1} {$i < [llength $pairs]} {incr i} {
  set west [dict get $banks [lindex $pairs [expr {$i - 1}]] odd]
  set east [dict get $banks [lindex $pairs $i] even]
  set left  [expr {[[$west getBBox] xMax] / double($dbu)}]
  set right [expr {[[$east getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $left $bank_y $right [expr {$bank_y + $sram_height}]] -soft
}
