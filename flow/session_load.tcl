# ============================================================================
# session_load.tcl    A routed level loaded for a top-only repair session
# ============================================================================
# Sourced by the repair sessions that flow/backend.mk runs in place of
# flow/eco.tcl (pin_hold.tcl, sram_clock.tcl). The level is loaded, its
# guide copies removed, extracted and timed in one mode and corner, with the
# constraints read on the extracted wires, as flow/eco.tcl does. Leaves
# mode, corner, repairs, block and spef set, and gives the procedures that
# make, legalize and route the session's new cells.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set repairs $::env(REPAIRS)
set session_corner $corner
load_checkpoint $::env(FROM).odb $corner
set block [ord::get_db_block]

# The incremental global route of the sessions before left copies of some
# nets' guides; as in flow/eco.tcl, they go before the nets are estimated.
set copies 0
foreach net [$block getNets] {
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
               [$guide isJumper] [$guide isConnectedToTerm]]
    if {[dict exists $seen $key]} {
      odb::dbGuide_destroy $guide
      incr copies
    } else {
      dict set seen $key 1
    }
  }
}
puts "Guides: $copies copies removed"

# ----------------------------------------------------------------------------
# Parasitics and constraints, in flow/eco.tcl's order
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $rc_script
set_backend_parasitics
set_dont_use $dont_use_cells
if {![grt::have_routes]} {
  error "the routed database has no global routes to estimate changed nets"
}
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/eco/$::env(TO).spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef
read_mode_sdc $mode
set_backend_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_spef $spef

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# The names of the level's cells, before the session's repair.
proc session_insts {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# A buffer of the given cell ahead of one input pin (an odb iterm), made
# with odb as flow/eco.tcl makes its clock buffers: the resizer's insert_buffer with a
# location calls the detailed placer, which has no set-up in a session and
# stops with a floating point exception. The new cell sits at the pin's
# cell and is legalized with the others at the end.
proc session_buffer {iterm cell label} {
  set block  [ord::get_db_block]
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set name   $label
  set index  0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${label}_[incr index]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  $inst setDoNotTouch $held
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [$buffer findITerm A]
}

# Only the new cells move: every other cell is locked while the placement
# is legalized. The nets that the new cells touch lose their wires and get
# new global routes, which the last session routes in detail.
proc session_route_new_cells {insts_before} {
  set locked {}
  set new_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $insts_before [$inst getName]]} {
      lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "Session: [llength $new_insts] new cells, $rerouted wires removed"
}
