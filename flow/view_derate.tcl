# ============================================================================
# view_derate.tcl    The block's derates in its timing view's input checks
# ============================================================================

# write_timing_model sets the derates aside while it times the block (it
# swaps them out with the port delays and clock insertions), so each input's
# setup and hold check in the view holds the block's data and clock delays
# underated. The parent's derates reach the view's delay arcs (clock to
# output), which are cell delays there, but not its check arcs. The lane's
# mode constraints derate every delay by 5% each way, and flat timing of
# run r29 read lane_rst -39.9 ps against the top's +1.66 ps, some 31 ps of
# it from the derates of the lane's 403 ps of data path and 248 ps of clock.
# The specification's targets hold with 5% OCV across the hierarchy
# (Dahlonega-VSE Specification, section 10), so the view states each
# boundary requirement as the lane's own timing reads it.
#
# With the views constraints loaded, each data input gets an input delay of
# 0 on each clock pin's clock, and its worst setup and hold slack to that
# clock's registers is read without and with the block's derates. The
# difference is the check's derate share; it is added to every setup or
# hold check of that input and clock in the view, for the input's rising
# and falling edge alike. Derates only tighten a check, so a negative
# share, an input that reaches no register of a clock that its view checks
# against, or a view without a check to correct stops the flow.
set view_check_derate [dict create dvse_lane {early 0.95 late 1.05}]

# Worst slack from an input edge to one clock's registers, or "" for none
proc view_input_slack {port clock edge delay} {
  set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
               -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Each data input's derate share: {port clock edge setup|hold} -> ps
proc view_derate_shares {design} {
  set derate [dict get $::view_check_derate $design]
  set clocks [dict get $::view_clock_pins $design]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set shares {}
  foreach clock $clocks {
    set_input_delay 0.0 -clock [get_clocks $clock] $inputs
    foreach pass {plain derated} {
      if {$pass eq "derated"} {
        set_timing_derate -early [dict get $derate early]
        set_timing_derate -late  [dict get $derate late]
      }
      foreach port $inputs {
        foreach edge {rise fall} {
          foreach {check delay} {setup max hold min} {
            dict set slack $pass [get_full_name $port] $clock $edge $check \
              [view_input_slack $port $clock $edge $delay]
          }
        }
      }
    }
    unset_timing_derate
    unset_input_delay -clock [get_clocks $clock] $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach check {setup hold} {
          set plain   [dict get $slack plain $name $clock $edge $check]
          set derated [dict get $slack derated $name $clock $edge $check]
          if {$plain eq "" || $derated eq ""} {
            continue
          }
          set share [expr {$plain - $derated}]
          if {$share < -0.05} {
            error [format "%s %s %s to %s: derates loosen the check by %.2f ps" $name $edge $check $clock [expr {-$share}]]
          }
          dict set shares [list $name $clock $edge $check] [expr {max($share, 0.0)}]
        }
      }
    }
  }
  return $shares
}

# Adds each share to the view's check values. A check without a share stops
# the flow, since its input would keep an underated requirement.
proc add_check_derates {design path} {
  if {![dict exists $::view_check_derate $design]} {
    return
  }
  set shares [view_derate_shares $design]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set bus     ""
  set pin     ""
  set related ""
  set check   ""
  set count   0
  set largest 0.0
  set out     {}
  foreach line $lines {
    if {[regexp {^\s*bus\("([^"]+)"\)} $line -> bus]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
      # Checks of this timing group follow.
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set check ""
    }
    if {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      set pending [list $edge]
    }
    if {$check ne "" && [info exists pending]
        && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);(.*)$} $line -> indent value rest]} {
      set key [list $pin $related [lindex $pending 0] $check]
      if {![dict exists $shares $key]} {
        error "$path: no derate share for the $check check of $pin $pending to $related"
      }
      set share [dict get $shares $key]
      set line  [format {%svalues("%.5f");%s} $indent [expr {$value + $share}] $rest]
      set largest [expr {max($largest, $share)}]
      unset pending
      incr count
    }
    lappend out $line
  }
  if {!$count} {
    error "no input check in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "Derates: %d input checks of %s, largest share %.1f ps" $count $path $largest]
}
