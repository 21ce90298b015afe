# ============================================================================
# sram_clock.tcl    SRAM clock pins brought into the skew window, routed level
# ============================================================================
# A session of the top's routed repair (REPAIRS=sram_clock, flow/backend.mk).
# The bank SRAMs take their clock at their read gate's clock input, so that
# they are clocked before the registers that write them and need no hold
# buffers on their write data (flow/dvse_top.clock.tcl). The routed clock
# repair then puts the delay that a gate's leaves need ahead of the gate
# alone, and the registers move later while the SRAMs stay: in run r29 the
# SRAM clock pins arrived from 428.8 ps at SS, against registers up to
# 543.6 ps, and core_clk spread over 114.7 ps across both levels against
# 100 (scripts/flat_check.sh clocks).
#
# Each SRAM clock pin that arrives more than sram_clock_lead before the
# lanes' mean register arrival (the target of the top's tree, as in
# flow/eco.tcl) gets delay buffers ahead of its clock buffer, one at a time
# while the next one brings it nearer the window's edge. The lead keeps the
# SRAMs clocked before the registers that write them; the hold sessions
# that follow repair what it leaves of their write data's hold.

source $::env(FLOW_DIR)/session_load.tcl
if {$repairs ne "sram_clock"} {
  error "sram_clock.tcl: REPAIRS must be sram_clock, not $repairs"
}

set sram_clock_lead  40.0
set sram_clock_limit 8

# Arrival of the rising clock at a pin, midway between early and late, in
# the session's corner
proc mid_arrival {pin clock} {
  # The search runs again after a change, before the paths are read.
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] && $tag_clock eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The lanes' mean register arrival: each lane's clock pin plus the lane's own
# mean register arrival at this corner (flow/config/dvse_top.backend.tcl).
proc lanes_target {} {
  set times {}
  dict for {master insertion} $::block_insertion {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      foreach {port clock} [dict get $insertion ports] {
        lappend times [expr {[mid_arrival [get_pins [get_full_name $inst]/$port] $clock]
                             + [dict get $insertion $::corner]}]
      }
    }
  }
  if {![llength $times]} {
    error "no hardened block's clock pin to take the target from"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The clock buffer that drives an SRAM's clock pin
proc sram_clock_buffer {sram} {
  set net [[$sram findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_tree_cell $driver]} {
        return $driver
      }
    }
  }
  error "SRAM [$sram getName]: its clock pin has no buffer of its own"
}

puts "SRAM CLOCK $mode $corner before repair:"
report_worst_slack -max
report_worst_slack -min
set target [lanes_target]
set edge   [expr {$target - $sram_clock_lead}]
set step   [dict get {slow 21.0 typical 16.0 fast 12.0} $corner]
puts [format "SRAM CLOCK: lanes %.1f ps, window edge %.1f ps, step %.1f ps" $target $edge $step]

set insts_before [session_insts]
global_route -start_incremental
set buffers 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set pin    [get_pins [$sram getName]/clk]
  set before [mid_arrival $pin core_clk]
  set buffer [sram_clock_buffer $sram]
  set load   [$buffer findITerm A]
  set label  [regsub -all {[^A-Za-z0-9_]} [$buffer getName] _]_sram_delay
  set count  0
  while {$count < $sram_clock_limit && $edge - [mid_arrival $pin core_clk] > $step / 2.0} {
    set load [session_buffer $load $clock_delay_buffer $label]
    set new  [$load getInst]
    [[$new findITerm Y] getNet] setSigType CLOCK
    $new setDoNotTouch 1
    incr count
    incr buffers
    estimate_parasitics -placement
    read_spef $spef
  }
  puts [format "  %s: clock %.1f ps, %d delay buffers, now %.1f ps" [$sram getName] $before $count \
    [mid_arrival $pin core_clk]]
}

session_route_new_cells $insts_before
puts [format "SRAM CLOCK %s %s: %d delay buffers" $mode $corner $buffers]
save_checkpoint $::env(TO).odb
