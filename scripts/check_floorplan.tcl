# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of a placed level
# ============================================================================

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set failures {}
set notes    {}

proc fail {message} {
  lappend ::failures $message
}

proc load_block {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::dbu [[[$db getChip] getBlock] getDbUnitsPerMicron]
  return [[$db getChip] getBlock]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# ==============================================================================
# Targets
# ==============================================================================
# The specification's floorplan and scan figures for each level.
set targets [dict create \
  dvse_lane {utilization 58 aspect 3.0 chains 5} \
  dvse_top  {utilization 52 aspect 0.5 chains 8}]
set utilization_tolerance 1.5
set aspect_tolerance      0.03
set channel_range         {10.0 12.0}
set chain_limit           1200
set north_prefixes        {pin_drive pin_drive_en pin_in pin_valid}
set lane_master           dvse_lane
set sram_master           fakeram_256x128

set target [dict get $targets $design]

# Routing layers come from the level's locked limits.
set limits [open signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

# ==============================================================================
# Flow settings
# ==============================================================================
namespace eval settings {
  source flow/config/kit.tcl
  source flow/config/$::design.tcl
}
if {$settings::core_utilization != [dict get $target utilization]} {
  fail "flow utilization is $settings::core_utilization%, target [dict get $target utilization]%"
}
if {abs($settings::aspect_ratio - [dict get $target aspect]) > 1e-6} {
  fail "flow aspect ratio is $settings::aspect_ratio, target [dict get $target aspect]"
}
if {$settings::max_routing_layer ne $top_layer} {
  fail "flow routes up to $settings::max_routing_layer, limit $top_layer"
}
if {$settings::supply_pin_layer ne $top_supply_layer} {
  fail "flow puts supply pins on $settings::supply_pin_layer, limit $top_supply_layer"
}
if {$settings::scan_chains != [dict get $target chains] || $settings::scan_chain_limit > $chain_limit} {
  fail "flow builds $settings::scan_chains chains of up to $settings::scan_chain_limit flops"
}
if {[info exists settings::lane_channel] &&
    ($settings::lane_channel < [lindex $channel_range 0] || $settings::lane_channel > [lindex $channel_range 1])} {
  fail "flow lane channel is $settings::lane_channel um"
}

# ==============================================================================
# Starting utilization
# ==============================================================================
# Measured as OpenROAD reports it, on the floorplan with its scan flops and
# taps, lanes and SRAMs counted as instances.
set block [load_block $out_dir/2_floorplan.odb]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([microns [$core dx]] * [microns [$core dy]])}]
lappend notes [format "starting utilization %.1f%%" $utilization]
if {abs($utilization - [dict get $target utilization]) > $utilization_tolerance} {
  fail [format "starting utilization %.1f%%, target %d%%" $utilization [dict get $target utilization]]
}

# ==============================================================================
# Outline
# ==============================================================================
set block [load_block $out_dir/4_1_global_place.odb]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
lappend notes [format "die %.3f x %.3f um, height to width %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect / [dict get $target aspect] - 1.0) > $aspect_tolerance} {
  fail [format "height to width %.3f, target %.3f" $aspect [dict get $target aspect]]
}

# ==============================================================================
# Pin sides
# ==============================================================================
set north_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set box  [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $north_prefixes $base] >= 0} {
    lappend north_names $name
    if {[$box yMax] != [$die yMax]} {
      fail "port $name is not on the north edge [box_text $box]"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    fail "port $name is not on the south edge [box_text $box]"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        fail "port $name lies above $top_layer"
      }
    }
  }
}

# ==============================================================================
# Supply layers
# ==============================================================================
set supply_level [[[$block getTech] findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  if {$highest != $supply_level} {
    fail "supply net [$net getName] reaches routing level $highest, limit $top_supply_layer"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $top_supply_layer} {
          fail "supply pin [$bterm getName] on [[$shape getTechLayer] getName], limit $top_supply_layer"
        }
      }
    }
  }
}

# ==============================================================================
# Macros, channels and keep-outs
# ==============================================================================
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    lappend lanes $inst
  } elseif {$master eq $sram_master} {
    lappend srams $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "unexpected macro [$inst getName] ($master)"
  }
}

# Rows never run under a macro or its halo.
foreach inst [concat $lanes $srams] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "row [$row getName] runs under macro [$inst getName]"
      break
    }
  }
}

proc soft_blockage_covers {block x1 y1 x2 y2} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 &&
        [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

if {$design eq "dvse_top"} {
  if {[llength $lanes] != 8 || [llength $srams] != 17} {
    fail "[llength $lanes] lanes and [llength $srams] SRAMs, expected 8 and 17"
  }

  # Lanes: side by side on the north core edge, centred, one orientation
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  set orients [lsort -unique [lmap inst $lanes {$inst getOrient}]]
  if {[llength $orients] != 1} {
    fail "lanes in more than one orientation: $orients"
  }
  set previous {}
  foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
      fail "lane [$inst getName] is not flush with the north core edge"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
        fail [format "channel %.3f um between %s and %s" $channel [$previous getName] [$inst getName]]
      } else {
        lappend notes [format "channel %.3f um" $channel]
      }
      if {![soft_blockage_covers $block [[$previous getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]]} {
        fail "no keep-out in the channel west of [$inst getName]"
      }
    }
    set previous $inst
  }
  set west [microns [expr {[[[lindex $lanes 0] getBBox] xMin] - [$core xMin]}]]
  set east [microns [expr {[$core xMax] - [[[lindex $lanes end] getBBox] xMax]}]]
  if {abs($west - $east) > 2 * $settings::grid_x} {
    fail [format "lanes are not centred: %.3f um west, %.3f um east" $west $east]
  }

  # Bank pairs: two SRAMs under each lane, pin edges facing the channel
  # between them. The fakeram pins lie on the west edge of the unmirrored cell.
  set assigned {}
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    set centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
    set pair {}
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$box yMax] <= [$lane_box yMin] && [$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax]} {
        lappend pair $sram
      }
    }
    if {[llength $pair] != 2} {
      fail "[llength $pair] SRAMs below [$lane getName], expected 2"
      continue
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair west_sram east_sram
    if {[$west_sram getOrient] ne "MY" || [$east_sram getOrient] ne "R0"} {
      fail "bank pair below [$lane getName] does not face its pins inward"
    }
    set gap [expr {[[$east_sram getBBox] xMin] - [[$west_sram getBBox] xMax]}]
    set middle [expr {([[$east_sram getBBox] xMin] + [[$west_sram getBBox] xMax]) / 2}]
    if {$middle < [$lane_box xMin] || $middle > [$lane_box xMax]} {
      fail "bank pair channel is not under [$lane getName]"
    }
    lappend notes [format "bank pair channel %.3f um below %s" [microns $gap] [$lane getName]]
    lappend assigned {*}$pair
  }

  # Fail log: the remaining SRAM at the east end, pins facing west
  foreach sram $srams {
    if {[lsearch -exact $assigned $sram] >= 0} {
      continue
    }
    set box [$sram getBBox]
    if {[microns [expr {[$core xMax] - [$box xMax]}]] > 5.0 || [$sram getOrient] ne "R0" ||
        [$box xMin] < [[[lindex $lanes end] getBBox] xMax]} {
      fail "fail-log SRAM [$sram getName] is not at the east end facing west"
    }
  }

  # Ports above the lanes line up with the lane pins they drive or read.
  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getBBox] yMax] < [[$lane getBBox] yMax]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set pin_x  [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set port_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        if {abs($pin_x - $port_x) > 0.1 * $::dbu} {
          fail "port [$bterm getName] is not above [$lane getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is traced from its scan_in port through SI and QN to scan_out.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "net [$net getName]"
}

# Buffers that the flow puts on scan nets are passed through.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^BUF} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# A synchronizer's first stage takes its data from outside the synchronizer.
proc sync_first_stage {inst} {
  set name [$inst getName]
  if {![string match $settings::sync_stages $name]} {
    return 0
  }
  set prefix [string range $name 0 [string last ".stage" $name]]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string first $prefix [[$iterm getInst] getName]] == 0} {
      return 0
    }
  }
  return 1
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains  0
for {set k 0} {$k < [dict get $target chains]} {incr k} {
  set index [expr {$settings::scan_first_port + $k}]
  set port  [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$index\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set roots {}
  set last {}
  while {[llength $loads] == 1 && $length <= $chain_limit + 1} {
    set last [lindex $loads 0]
    incr length
    dict set roots [clock_root [$last findITerm CLK]] 1
    set loads [scan_loads [[$last findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    fail "chain $index forks after $length flops"
    continue
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
    fail "chain $index does not end on scan_out\[$index\]"
    continue
  }
  if {$length > $chain_limit} {
    fail "chain $index holds $length flops, limit $chain_limit"
  }
  if {[dict size $roots] != 1} {
    fail "chain $index spans clock roots [dict keys $roots]"
  }
  if {[sync_first_stage $last]} {
    fail "chain $index ends on synchronizer stage [$last getName]"
  }
  lappend notes "chain $index: $length flops, [lindex [dict keys $roots] 0]"
  incr chained $length
  incr chains
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# ==============================================================================
# Verdict
# ==============================================================================
foreach note $notes {
  puts "  $note"
}
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
puts "FLOORPLAN [expr {[llength $failures] ? "FAIL" : "PASS"}] $design: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
