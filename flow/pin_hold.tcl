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
# of its own, placed at the pin, a round at a time until the session's
# timing reads it at N ps or more. Only that pin moves to the new buffer, so the
# driver's other loads keep their timing. The session loads the level as
# flow/eco.tcl does (flow/session_load.tcl), legalizes only the new cells
# and leaves the changed nets with new global routes for the last
# session's detailed routing.

source $::env(FLOW_DIR)/session_load.tcl
if {![regexp {^pin_hold([0-9]+)$} $repairs -> margin]} {
  error "pin_hold.tcl: REPAIRS must be pin_holdN, not $repairs"
}

# Buffers per pin, at most
set pin_hold_limit 6
set pin_hold_cell  BUFx2_ASAP7_75t_L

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

proc pin_slack {name} {
  return [get_property [get_pins $name] slack_min]
}

set before [short_endpoints $margin]
puts "PIN HOLD: [dict size $before] endpoints under $margin ps"
set insts_before [session_insts]
global_route -start_incremental

# Each round gives every pin still short one more buffer and then times
# the level once: a new estimate of the whole level takes some 30 s, and a
# round per pin kept run r32's first session at 114 pins for most of an
# hour.
set buffers 0
set left    {}
set loads   {}
set counts  {}
dict for {name slack} $before {
  set pin [get_pins -quiet $name]
  # Ports and the lanes' pins are the top's repair's to buffer toward their
  # budgets; only a register's own input is taken here.
  if {![llength $pin] || ![regexp {^(SDF|DFF|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set left $name $slack
    continue
  }
  dict set loads  $name [sta::sta_to_db_pin $pin]
  dict set counts $name 0
}
for {set round 0} {$round < $pin_hold_limit && [dict size $loads]} {incr round} {
  dict for {name load} $loads {
    set label [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects [get_pins $name]]] _]_pin_hold
    dict set loads  $name [session_buffer $load $pin_hold_cell $label]
    dict incr counts $name
    incr buffers
  }
  estimate_parasitics -placement
  read_spef $spef
  dict for {name load} $loads {
    if {[pin_slack $name] >= $margin} {
      dict unset loads $name
    }
  }
}
dict for {name count} $counts {
  puts [format "  %s: hold %.2f ps, %d buffers, now %.2f ps" $name [dict get $before $name] $count [pin_slack $name]]
  if {[pin_slack $name] < $margin} {
    dict set left $name [pin_slack $name]
  }
}

session_route_new_cells $insts_before

puts [format "PIN HOLD %s %s: %d endpoints under %s ps, %d buffers, %d endpoints left" \
  $mode $corner [dict size $before] $margin $buffers [dict size $left]]
dict for {name slack} $left {
  puts [format "  left: %s at %.2f ps" $name $slack]
}
save_checkpoint $::env(TO).odb
