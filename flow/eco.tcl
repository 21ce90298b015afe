# ============================================================================
# eco.tcl    Timing repair on the routed level, one mode and corner a session
# ============================================================================
# The routed level is extracted, its misses in one mode and corner are
# repaired, only new and resized cells are legalized, and the nets that they
# touch lose their wires and get new global routes. One corner is loaded, as
# at sign-off, so that the lane and sel clocks' latencies do not mix the
# corners. A last session (REPAIRS=route) routes the whole level in detail
# again from its guides.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set repairs [split $::env(REPAIRS) +]
set session_corner $corner
load_checkpoint $::env(FROM).odb $corner
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed routing of the repaired level
# ----------------------------------------------------------------------------
if {$repairs eq "route"} {
  # The detailed router loads the wires that a net has and routes it from
  # its guides as well, which breaks every net that kept its wires, so all
  # wires go and every net is routed from its guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
  check_antennas
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
  }
  check_placement -verbose
  report_design_area
  save_checkpoint $::env(TO).odb
  exit
}

set ::clock_tree_built 1
read_mode_sdc $mode
set_backend_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from their global routes, all
# others read from the extraction of the routed wires.
if {![grt::have_routes]} {
  error "the routed database has no global routes to estimate changed nets"
}
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/eco/$::env(TO).spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

puts "ECO $mode $corner before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, before the repair.
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

set insts_before [instance_state]
set nets_before  [net_state]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
foreach repair $repairs {
  switch -regexp -matchvar match $repair {
    {^design(_margin)?$} {
      # Slew, capacitance and wire length on the extracted wires. The test
      # controls are freed, since the mode holds them constant and the
      # repair would skip their nets, and the mode is read again after.
      # The repair estimates the nets it changes by placement, because some
      # routed nets' guides no longer reach every pin.
      # design_margin leaves 15% of the slew and capacitance limits free:
      # sign-off read slews up to 43 ps over the 320 ps limit on nets that
      # the plain repair had left within it (run r11).
      free_test_controls
      estimate_parasitics -placement
      read_spef $spef
      if {[lindex $match 1] ne ""} {
        repair_design -slew_margin 15 -cap_margin 15
      } else {
        repair_design
      }
      read_mode_sdc $mode
      set_backend_parasitics
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
      read_spef $spef
    }
    {^setup$} {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    }
    {^hold$} {
      repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -verbose
    }
    default {
      error "unknown repair $repair"
    }
  }
}

# Only new and resized cells move: every other cell is locked while the
# placement is legalized.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 0] ne [lindex $now 0]} {
    dict set changed_insts $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed, or that touches a new, resized
# or moved cell, are removed and routed again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed_insts $inst_name]
          || [lrange [dict get $insts_before $inst_name] 1 2] ne [[$iterm getInst] getLocation]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "ECO $mode $corner: [dict size $changed_insts] new or resized cells, [llength $rerouted] nets to route again"
global_route -end_incremental

save_checkpoint $::env(TO).odb
