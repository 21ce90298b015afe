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
# Clock leaves on the extracted wires
# ----------------------------------------------------------------------------
# The tree stage balances the leaves on placement estimates, which read the
# long branches of the top late against the short ones near the clock ports
# (run r11: the ingest's port registers lay within 30 ps of the mean on the
# estimate and 93 ps before it on the extraction at SS). The clock repair
# measures each leaf net's mean register arrival at the session's corner and
# puts delay buffers ahead of the leaves that arrive early against the mean
# of all core_clk registers, one buffer step for each step of the gap. A
# register clocked from a net that also drives the tree's buffers gets a
# buffer of its own, for its clock slew.
set delay_steps {slow 21.0 typical 16.0 fast 12.0}

proc core_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq "core_clk"} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Puts a buffer of the given cell ahead of a load pin (an odb ITerm), at the
# load's place, by hand: insert_buffer legalizes the new cell at once, which
# crashes here without the detailed placer's set-up. The load's held clock
# cell is released for it and held again. Returns the buffer's input ITerm.
proc buffer_ahead {iterm cell label} {
  set block  [ord::get_db_block]
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $label]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  $inst setDoNotTouch $held
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return [$buffer findITerm A]
}

proc odb_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc repair_clock_leaves {corner} {
  sta::worst_slack_cmd max
  set groups {}
  set all    {}
  set loose  {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF|ASYNC)} $cell] || [regexp {^DFFL} $cell]} {
      continue
    }
    # The clock muxes' enable flops sit on the lane trunks by design.
    set net [get_nets -of_objects $pin]
    set on_trunk 0
    foreach {trunk pattern} $::clock_trunks {
      if {[string match ${trunk}* [get_full_name $net]]} {
        set on_trunk 1
      }
    }
    set arrival [core_clock_arrival $pin]
    if {$on_trunk || $arrival eq ""} {
      continue
    }
    lappend all $arrival
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    # A register on a net that also feeds the tree's own buffers (the tree
    # builder's dummy loads, whose outputs drive nothing, aside)
    set feeds_tree 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $load_cell ref_name]]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
        if {[llength $output] && [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]} {
          set feeds_tree 1
        }
      }
    }
    if {$feeds_tree} {
      lappend loose $pin
      continue
    }
    dict lappend groups [get_full_name $net] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set step [dict get $::delay_steps $corner]
  puts [format "Clock leaves at %s: %d registers, mean %.1f ps, step %.1f ps" $corner [llength $all] $mean $step]

  set buffers 0
  set leaves  0
  dict for {net_name arrivals} $groups {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {min($::clock_leaf_delay_limit, int(round(($mean - $leaf_mean) / $step)))}]
    if {$count < 1} {
      continue
    }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set input  [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    set load   [odb_iterm [get_pins [get_full_name $cell]/$input]]
    set label  [regsub -all {[^A-Za-z0-9_]} [get_full_name $cell] _]_eco_delay
    for {set i 0} {$i < $count} {incr i} {
      set load [buffer_ahead $load $::clock_delay_buffer ${label}_$i]
      incr buffers
    }
    puts [format "  %s: %d registers at %.1f ps, %d delay buffers" $net_name [llength $arrivals] $leaf_mean $count]
    incr leaves
  }
  foreach pin $loose {
    set label [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects $pin]] _]_eco_clock
    buffer_ahead [odb_iterm $pin] $::clock_root_buffer $label
    puts "  [get_full_name $pin]: own clock buffer"
  }
  puts "Clock leaves: $buffers delay buffers ahead of $leaves leaves, [llength $loose] registers buffered alone"
}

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
    {^clock$} {
      repair_clock_leaves $corner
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
