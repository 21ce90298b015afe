# ============================================================================
# pin_hold.tcl    Hold buffers ahead of single endpoint pins, routed level
# ============================================================================
# A session of the routed repair (REPAIRS=pin_holdN, flow/backend.mk) for the
# hold misses that the resizer's hold repair leaves. That repair buffers a
# driver toward all its hold-violating loads and keeps a buffer only where
# the session's estimate of the new nets shows a gain; on a scan hop from
# the CSR into bank pair 7's read registers it tried 8 and 18 buffers,
# restored each, and left -4.8 ps at FF (run r29, sessions 11, 13 and 15).
# Here each endpoint pin that is short of N ps of hold gets delay buffers
# of its own, placed at the pin, one at a time until the session's timing
# reads it at N ps or more. Only that pin moves to the new buffer, so the
# driver's other loads keep their timing. The session loads, extracts and
# reads the constraints as flow/eco.tcl does, legalizes only the new cells
# and leaves the changed nets with new global routes for the last
# session's detailed routing.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set repairs $::env(REPAIRS)
if {![regexp {^pin_hold([0-9]+)$} $repairs -> margin]} {
  error "pin_hold.tcl: REPAIRS must be pin_holdN, not $repairs"
}
set session_corner $corner
load_checkpoint $::env(FROM).odb $corner
set block [ord::get_db_block]

# Buffers per pin, at most
set pin_hold_limit 6
set pin_hold_cell  BUFx2_ASAP7_75t_L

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

puts "PIN HOLD $mode $corner before repair:"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Endpoints short of the margin
# ----------------------------------------------------------------------------
proc short_endpoints {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set found [get_full_name $pin] [get_property $path slack]
  }
  return $found
}

# A buffer ahead of one input pin (an odb iterm), made with odb as
# flow/eco.tcl makes its clock buffers: the resizer's insert_buffer with a
# location calls the detailed placer, which has no set-up in a session and
# stops with a floating point exception. The new cell sits at the pin's
# cell and is legalized with the others at the end.
proc pin_buffer {iterm label} {
  set block  [ord::get_db_block]
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set name   $label
  set index  0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${label}_[incr index]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::pin_hold_cell] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [$buffer findITerm A]
}

proc pin_slack {name} {
  return [get_property [get_pins $name] slack_min]
}

set before [short_endpoints $margin]
puts "PIN HOLD: [dict size $before] endpoints under $margin ps"
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}
global_route -start_incremental

set buffers 0
set left    {}
dict for {name slack} $before {
  set pin [get_pins -quiet $name]
  # Ports and the lanes' pins are the top's repair's to buffer toward their
  # budgets; only a register's own input is taken here.
  if {![llength $pin] || ![regexp {^(SDF|DFF|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set left $name $slack
    continue
  }
  set load  [sta::sta_to_db_pin $pin]
  set label [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects $pin]] _]_pin_hold
  set count 0
  while {$count < $pin_hold_limit && [pin_slack $name] < $margin} {
    set load [pin_buffer $load $label]
    incr count
    incr buffers
    estimate_parasitics -placement
    read_spef $spef
  }
  puts [format "  %s: hold %.2f ps, %d buffers, now %.2f ps" $name $slack $count [pin_slack $name]]
  if {[pin_slack $name] < $margin} {
    dict set left $name [pin_slack $name]
  }
}

# ----------------------------------------------------------------------------
# Legalize the new cells, new routes for the nets that they touch
# ----------------------------------------------------------------------------
set locked {}
set new_insts {}
foreach inst [$block getInsts] {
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

puts [format "PIN HOLD %s %s: %d endpoints under %s ps, %d buffers, %d wires removed, %d endpoints left" \
  $mode $corner [dict size $before] $margin $buffers $rerouted [dict size $left]]
dict for {name slack} $left {
  puts [format "  left: %s at %.2f ps" $name $slack]
}
save_checkpoint $::env(TO).odb
