# ============================================================================
# scan_pin_clock.tcl    scan_clk at the lanes' two clock pins, routed level
# ============================================================================
# A session of the top's routed repair (REPAIRS=scan_pin_clock,
# flow/backend.mk), in shift. scan_mode puts scan_clk on both the core and
# the pin root (the test clock muxes), so in shift both clock pins of each
# lane carry one clock, and the lane mux's two legs time the enable flops
# of one leg against the synchronizers of the other. The lane alone is
# timed with both pins at one arrival. The top's pin trunk is far shorter
# than its core trunk, which carries the lanes' core_clk insertion: flat
# timing of run r32 read scan_clk at the lanes' pin_clk pins some 50 ps
# before their core_clk pins at FF, and hold -22.1 ps in shift from each
# lane's u_clock_mux.u_leg_1_enable to its u_clock_mux.u_leg_0_sync
# (scripts/flat_check.sh timing).
#
# Delay buffers go ahead of the pin test clock mux's scan clock input, so
# that only scan_clk on the pin root sees them, one at a time while the
# next one brings the mean arrival at the lanes' pin_clk pins nearer their
# core_clk pins' mean. The session runs at FF, where the hold miss is. pin_clk in freerun and lockstep takes the mux's
# other input and keeps its timing.

source $::env(FLOW_DIR)/session_load.tcl
if {$repairs ne "scan_pin_clock" || $mode ne "shift"} {
  error "scan_pin_clock.tcl: needs MODE=shift and REPAIRS=scan_pin_clock, not $mode and $repairs"
}

set scan_pin_limit 8
set scan_pin_load  u_pin_test_clock_mux.u_select

# Falling scan_clk at a pin, midway between its early and late arrival in
# the session's corner. Every enable flop of the lane mux works on the
# falling edge of its leg's clock, and the test clock muxes' AND-OR cells
# pass the two edges at different delays: the first try of this session
# balanced the rising edge and left the falling edge some 30 ps apart at FF.
proc scan_arrival {pin} {
  sta::worst_slack_cmd max
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator fall $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ scan_clk v \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no scan_clk arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean scan_clk arrival over one clock pin of every hardened block
proc block_pin_mean {port} {
  set times {}
  dict for {master insertion} $::block_insertion {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      lappend times [scan_arrival [get_pins [get_full_name $inst]/$port]]
    }
  }
  if {![llength $times]} {
    error "no hardened block's $port pin"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

puts "SCAN PIN CLOCK $mode $corner before repair:"
report_worst_slack -max
report_worst_slack -min
set step   [dict get {slow 21.0 typical 16.0 fast 12.0} $corner]
set target [block_pin_mean core_clk]
set before [block_pin_mean pin_clk]
puts [format "SCAN PIN CLOCK: core_clk pins %.1f ps, pin_clk pins %.1f ps, step %.1f ps" $target $before $step]

set mux [$block findInst $scan_pin_load]
if {$mux eq "NULL"} {
  error "no $scan_pin_load"
}
set insts_before [session_insts]
global_route -start_incremental
set load  [$mux findITerm B1]
set count 0
while {$count < $scan_pin_limit && $target - [block_pin_mean pin_clk] > $step / 2.0} {
  set load [session_buffer $load $clock_delay_buffer scan_clk_pin_delay]
  set new  [$load getInst]
  [[$new findITerm Y] getNet] setSigType CLOCK
  $new setDoNotTouch 1
  incr count
  estimate_parasitics -placement
  read_spef $spef
}
set after [block_pin_mean pin_clk]
if {$target - $after > $step / 2.0} {
  error [format "scan_clk at the pin_clk pins still %.1f ps early after %d buffers" [expr {$target - $after}] $count]
}

session_route_new_cells $insts_before
puts [format "SCAN PIN CLOCK %s %s: %d delay buffers, pin_clk pins %.1f -> %.1f ps against %.1f ps" \
  $mode $corner $count $before $after $target]
save_checkpoint $::env(TO).odb
