# ============================================================================
# hold_trim.tcl    Hold buffers taken off setup-critical paths, routed level
# ============================================================================
# Two kinds of session of the top's routed repair (flow/backend.mk):
#
# hold_survey (at FF): each hold buffer's hold slack at its output and its
#   delay, written beside the session's database ($TO.hold.tsv). The
#   database goes on unchanged.
# hold_trimN (at SS): each endpoint short of N ps of setup loses hold
#   buffers of its worst path, one at a time while it stays short, as long
#   as the delay taken off at FF leaves the hold sessions' margin at every
#   endpoint behind them, by the survey of the session before.
#
# The hold sessions buffer a path at every mode and corner where it misses,
# and the buffers add up: run r29's last setup session left +4.6 ps on the
# AXI4-Stream inputs, and sign-off read -17.4 ps at SS on
# s_axis_tdata[57], whose path carried eight hold buffers (145 ps at SS),
# while the hold at FF through the first of them was +37.5 ps, 22.5 ps over
# the margin. The resizer's setup repair does not take hold buffers off
# (-skip_buffer_removal keeps the hold sessions' work), so the surplus
# stays. The survey and the trim read one corner each, as every session
# does (flow/eco.tcl); the hold sessions and pin-hold sessions that follow
# check hold again in every mode at FF.

source $::env(FLOW_DIR)/session_load.tcl

set hold_trim_hold_margin 15.0
set survey_file $out_dir/eco/$::env(TO).hold.tsv
set from_survey $out_dir/eco/$::env(FROM).hold.tsv

# The resizer names its hold buffers holdN.
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [is_tree_cell $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# A pin's time, or an empty string where no path of that kind reaches it
# (a buffer on a net that the mode holds at a constant, for one).
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Survey
# ----------------------------------------------------------------------------
if {$repairs eq "hold_survey"} {
  sta::worst_slack_cmd min
  set file  [open $survey_file w]
  set count 0
  foreach inst [hold_buffers] {
    set name   [$inst getName]
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    set times  [lmap {pin property} [list $output arrival_min_rise $input arrival_min_rise \
                  $output arrival_min_fall $input arrival_min_fall $output slack_min] \
                  {pin_time $pin $property}]
    if {"" in $times} {
      continue
    }
    lassign $times out_rise in_rise out_fall in_fall slack
    # The larger of the rise and fall delays, so that the delay taken off
    # is never read short.
    set delay [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
    puts $file [format "%s\t%.3f\t%.3f" $name $slack $delay]
    incr count
  }
  close $file
  puts "HOLD SURVEY $mode $corner: $count hold buffers in $survey_file"
  save_checkpoint $::env(TO).odb
  exit
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
if {![regexp {^hold_trim([0-9]+)$} $repairs -> setup_margin]} {
  error "hold_trim.tcl: REPAIRS must be hold_survey or hold_trimN, not $repairs"
}
if {![file readable $from_survey]} {
  error "hold_trim.tcl: no survey of the session before at $from_survey"
}
set survey {}
set file [open $from_survey]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name slack delay
  dict set survey $name [list $slack $delay]
}
close $file
puts "HOLD TRIM $mode $corner: [dict size $survey] hold buffers surveyed"
report_worst_slack -max

# Takes a buffer out, its loads back on its input net; returns that net.
proc remove_hold_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

global_route -start_incremental
set consumed {}
set changed_nets {}
set removed 0
# The endpoints are named before anything changes: a path end found before
# a change is not valid after it.
set endpoints [lmap end [find_timing_paths -path_delay max -slack_max $setup_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {get_full_name [get_property $end endpoint]}]
puts "HOLD TRIM: [llength $endpoints] endpoints under $setup_margin ps of setup"

# The hold buffers at the head of a pin's worst setup path: the run of
# buffers from the startpoint in which each drives only the next cell of
# the path. All paths through such a buffer start at the same point, so its
# surveyed hold slack covers every endpoint behind it, and taking delay off
# the run moves no other startpoint's paths. Hold buffers after the path
# merges with others stay, since their survey mixes many startpoints.
proc path_chain {pin survey} {
  set chain {}
  set points [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] points]
  foreach point [lrange $points 1 end] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      break
    }
    set loads 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    if {[dict exists $survey [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  return $chain
}

# An endpoint may have many setup paths through different chains (an OR
# tree of input ports), so its worst path is found again after each chain.
# The delay taken off a chain is charged to every buffer left in it, for a
# later endpoint whose path starts with the same run; what a buffer has
# left is its surveyed slack less the margin and its charges.
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    continue
  }
  set before [get_property $pin slack_max]
  set count  0
  set taken_all 0.0
  for {set round 0} {$round < 40 && [get_property $pin slack_max] < $setup_margin} {incr round} {
    set chain [path_chain $pin $survey]
    if {![llength $chain]} {
      break
    }
    set allowance [tcl::mathfunc::min {*}[lmap name $chain {
      expr {[lindex [dict get $survey $name] 0] - $hold_trim_hold_margin
            - ([dict exists $consumed $name] ? [dict get $consumed $name] : 0.0)}}]]
    set taken 0.0
    set took  {}
    foreach name $chain {
      if {[get_property $pin slack_max] >= $setup_margin} {
        break
      }
      set delay [lindex [dict get $survey $name] 1]
      if {$taken + $delay > $allowance} {
        continue
      }
      lappend changed_nets [remove_hold_buffer [[ord::get_db_block] findInst $name]]
      dict unset survey $name
      lappend took $name
      set taken [expr {$taken + $delay}]
      incr count
      incr removed
      estimate_parasitics -placement
      read_spef $spef
    }
    if {![llength $took]} {
      break
    }
    foreach name $chain {
      if {[dict exists $survey $name]} {
        dict set consumed $name [expr {([dict exists $consumed $name] ? [dict get $consumed $name] : 0.0) + $taken}]
      }
    }
    set taken_all [expr {$taken_all + $taken}]
  }
  puts [format "  %s: setup %.2f ps, %d hold buffers off (%.1f ps at FF), now %.2f ps" \
    $endpoint $before $count $taken_all [get_property $pin slack_max]]
}

# The nets that lost a buffer are routed again.
set rerouted 0
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
puts "HOLD TRIM $mode $corner: $removed hold buffers off, $rerouted wires removed"
report_worst_slack -max
save_checkpoint $::env(TO).odb
