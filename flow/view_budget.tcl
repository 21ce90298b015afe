# ============================================================================
# view_budget.tcl    Input transition limits in a block's timing view
# ============================================================================

# The timing view holds each input's setup and hold check as one value,
# taken at the sharp edge of the block's own constraints, so the slew that
# the parent delivers at the pin does not reach it. A transition limit on
# every data input makes the parent's repair and sign-off keep that slew
# within the block's budget (run r21: 305 ps at lane_rst into four lanes
# read +31.0 ps at the top and -60.1 ps flat).
set view_input_transition [dict create dvse_lane 80.0]
set view_clock_pins       [dict create dvse_lane {core_clk pin_clk}]

proc add_input_transition {design path} {
  if {![dict exists $::view_input_transition $design]} {
    return
  }
  set limit  [dict get $::view_input_transition $design]
  set clocks [dict get $::view_clock_pins $design]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set pin   ""
  set count 0
  set out   {}
  foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend out $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ni $clocks} {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
  }
  if {!$count} {
    error "no data input in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Input transition limit $limit ps on $count pins of $path"
}
