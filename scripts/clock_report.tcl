# ==============================================================================
# clock_report.tcl    Insertion, skew and clock slew across the hierarchy
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# A self-test run tightens every limit until each item must fail.
set self_test [expr {[info exists ::env(FLAT_SELF_TEST)] && $::env(FLAT_SELF_TEST)}]
set insertion_limit [expr {$self_test ? 100.0 : 600.0}]
set skew_limit      [expr {$self_test ? 5.0 : 100.0}]

sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Latency of each clock at the pin on its active edge, from the source edge
# that launched it. Returns {clock {early late}} in ps.
proc pin_latency {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} { dict set found $clock [list {} {}] }
      set times [dict get $found $clock]
      set old [lindex $times $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        lset times $index $time
      }
      dict set found $clock $times
    }
    $paths finish
  }
  return $found
}

# The mux enable flops sit ahead of the tree at each mux and are timed by
# bounded exceptions, so they count for insertion but not for skew.
set sinks {}
set srams 0
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $sram_master} { incr srams }
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} continue
  set name [sta::get_full_name $pin]
  set at_mux [string match *clock_mux.* $name]
  dict for {clock times} [pin_latency $vertex $edge] {
    lassign $times early late
    if {$early eq "" || $late eq ""} continue
    dict lappend sinks $clock [list $name $early $late $at_mux]
  }
}

note "$srams SRAM clock pins among the sinks"

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# lane_clk and sel_clk count with their master, so in lockstep core_clk,
# lane_clk and sel_clk form one domain.
set domains {}
dict for {clock list} $sinks {
  set domain [expr {$clock in {lane_clk sel_clk} ? $lane_clock_master : $clock}]
  dict lappend domains $domain $clock
}

foreach domain [lsort [dict keys $domains]] {
  set late_max -1e9
  set early_min 1e9
  set mid_max -1e9
  set mid_min 1e9
  set count 0
  set balanced 0
  set parts {}
  foreach clock [lsort [dict get $domains $domain]] {
    set clock_min 1e9
    set clock_max -1e9
    foreach sink [dict get $sinks $clock] {
      lassign $sink name early late at_mux
      incr count
      if {$late > $late_max} { set late_max $late; set late_pin $name }
      set early_min [expr {min($early_min, $early)}]
      if {$at_mux} continue
      incr balanced
      set mid [expr {($early + $late) / 2.0}]
      if {$mid > $mid_max} { set mid_max $mid; set mid_max_pin $name }
      if {$mid < $mid_min} { set mid_min $mid; set mid_min_pin $name }
      set clock_min [expr {min($clock_min, $mid)}]
      set clock_max [expr {max($clock_max, $mid)}]
    }
    if {$clock_max >= $clock_min} {
      lappend parts [format "%s %.1f..%.1f" $clock $clock_min $clock_max]
    }
  }

  # Insertion, held to the limit for core_clk only
  set detail [format "%s late %.1f ps at %s, early %.1f ps, %d sinks" \
    $domain $late_max $late_pin $early_min $count]
  if {$domain eq "core_clk"} {
    item [expr {$late_max <= $insertion_limit}] insertion/$label "$detail, limit $insertion_limit"
  } else {
    puts [format "%-4s  %-30s  %s" info insertion/$label $detail]
  }

  # Skew of the mean arrivals
  if {!$balanced} {
    note "$domain reaches only mux enable flops, no skew to judge"
    continue
  }
  set spread [expr {$mid_max - $mid_min}]
  item [expr {$spread <= $skew_limit}] skew/$label/$domain \
    [format "spread %.1f ps (%s), %d sinks, limit %.1f" $spread [join $parts {, }] $balanced $skew_limit]
  note "$domain earliest $mid_min_pin, latest $mid_max_pin"
}

if {$mode eq "shift"} {
  puts [format "%-4s  %-30s  %s" N/A insertion/$label "core_clk is not a clock in shift"]
} elseif {![dict exists $domains core_clk]} {
  item 0 insertion/$label "core_clk reaches no flop or SRAM"
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# Measured only where the mode's constraints limit slew on clock paths.
set slew_limit ""
foreach file [glob constraints/dvse_*.$mode.sdc constraints/dvse_*.scan.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]
        && [regexp {\s([0-9]+(?:\.[0-9]*)?)(?:\s|$)} $line -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
  close $handle
}
if {$self_test} { set slew_limit 5.0 }

if {$slew_limit eq ""} {
  puts [format "%-4s  %-30s  %s" N/A slew/$label "no set_max_transition -clock_path in the $mode constraints"]
} else {
  # Walk the clock network forward from every clock source.
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend queue $source }
  }
  set seen [dict create]
  set worst -1.0
  set over 0
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [sta::get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
    if {$slew > $slew_limit} { incr over }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} continue
      set next [$edge to_pin]
      if {[sta::is_clock $next]} { lappend queue $next }
    }
    $edges finish
  }
  item [expr {$over == 0}] slew/$label \
    [format "worst %.1f ps at %s, %d of %d clock pins over %.1f" $worst $worst_pin $over [dict size $seen] $slew_limit]
}

puts "CLOCKS $label [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
