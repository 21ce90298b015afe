# ============================================================================
# clock_slew.tcl    Clock pins over the slew limit given a leaf buffer of their own
# ============================================================================
# A session of the top's routed repair (REPAIRS=clock_slew, flow/backend.mk).
# The clock repair splits a leaf net whose registers' clock slew is over its
# limit in two by place, the far half on a copy of the leaf buffer amid
# them (flow/eco.tcl); the near half stays on the old buffer. Where the old
# buffer lay away from all its registers, that half stays slow: in run r29
# three of the CSR's lane_select registers, 83 um from their leaf buffer,
# read 81.8 ps of clock slew at TT against 60 at sign-off. Here every
# register clock pin whose slew at the session's corner is over the
# clock repair's split limit moves, with the others of its net that are
# over it, onto a copy of the net's leaf buffer placed amid them, whose
# input joins the leaf buffer's input net, so that the pins keep their
# depth in the tree.

source $::env(FLOW_DIR)/session_load.tcl
if {$repairs ne "clock_slew"} {
  error "clock_slew.tcl: REPAIRS must be clock_slew, not $repairs"
}
# The clock repair's split limits (flow/eco.tcl)
set limit [dict get {slow 55.0 typical 50.0 fast 45.0} $corner]

puts "CLOCK SLEW $mode $corner before repair: limit $limit ps"
sta::worst_slack_cmd max
set over {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $limit} {
    continue
  }
  dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
}

set insts_before [session_insts]
global_route -start_incremental
set copies 0
dict for {net_name pins} $over {
  set net    [[ord::get_db_block] findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts "  $net_name: [llength $pins] clock pins over $limit ps, not driven by a buffer, left"
    continue
  }
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set block  [ord::get_db_block]
  set label  [regsub -all {[^A-Za-z0-9_]} [$driver getName] _]_slew_copy
  set name   $label
  set index  0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${label}_[incr index]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $held
  }
  # The leaf net lost pins, so it is routed again with the new ones.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $copy setDoNotTouch 1
  incr copies
  puts [format "  %s: %d clock pins over %.1f ps onto %s" $net_name [llength $iterms] $limit $name]
}
estimate_parasitics -placement
read_spef $spef

session_route_new_cells $insts_before
puts "CLOCK SLEW $mode $corner: $copies leaf copies"
save_checkpoint $::env(TO).odb
