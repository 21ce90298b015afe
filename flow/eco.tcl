# ============================================================================
# eco.tcl    Timing repair on the routed level, one mode and corner a session
# ============================================================================
# The routed level is extracted, its misses in one mode and corner are
# repaired, only new and resized cells are legalized, and the nets that they
# touch lose their wires and get new global routes. One corner is loaded, as
# at sign-off, so that the lane and sel clocks' latencies do not mix the
# corners. A last session (REPAIRS=route) routes the whole level in detail
# again from its guides.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set repairs [split $::env(REPAIRS) +]
set session_corner $corner
load_checkpoint $::env(FROM).odb $corner
set block [ord::get_db_block]

# The incremental global route saves every net's guides again on top of
# those it loaded, so each session doubled the guides of the nets that had
# any twice, and a database grew from 0.3 to 6.4 million guides in nine
# sessions; the second round's detailed routing of run r14 read 196 million
# and ran out of memory. Exact copies are removed on loading and before
# saving where the level's sessions ask for it (ECO_GUIDE_COPIES=remove,
# the top): the lane's result is signed off with its copies in place, and
# removing them changes what the incremental global route reads.
proc remove_duplicate_guides {} {
  if {![info exists ::env(ECO_GUIDE_COPIES)] || $::env(ECO_GUIDE_COPIES) ne "remove"} {
    return
  }
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                 [$guide isJumper] [$guide isConnectedToTerm]]
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
        incr removed
      } else {
        dict set seen $key 1
      }
    }
  }
  puts "Guides: $removed copies removed"
}
remove_duplicate_guides

# ----------------------------------------------------------------------------
# Detailed routing of the repaired level
# ----------------------------------------------------------------------------
if {$repairs eq "route"} {
  # The detailed router loads the wires that a net has and routes it from
  # its guides as well, which breaks every net that kept its wires, so all
  # wires go and every net is routed from its guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
  check_antennas
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
  }
  check_placement -verbose
  report_design_area
  save_checkpoint $::env(TO).odb
  exit
}

# The port delays count from the register at the mean clock arrival, which
# the constraints choose as they are read. Read ahead of the parasitics,
# they chose it on clock nets without wires, and the repair timed the ports
# against another register than sign-off did (run r14: irq 11 ps apart).
# Where the level's sessions ask for it (ECO_SDC_ORDER=after, the top), the
# constraints are read on the extracted wires, and the wires again after
# them, as at sign-off. The lane keeps the order that its signed-off result
# was repaired with.
set sdc_after [expr {[info exists ::env(ECO_SDC_ORDER)] && $::env(ECO_SDC_ORDER) eq "after"}]
set ::clock_tree_built 1
if {$sdc_after} {
  source $rc_script
  set_backend_parasitics
} else {
  read_mode_sdc $mode
  set_backend_parasitics
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from their global routes, all
# others read from the extraction of the routed wires.
if {![grt::have_routes]} {
  error "the routed database has no global routes to estimate changed nets"
}
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/eco/$::env(TO).spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef
if {$sdc_after} {
  read_mode_sdc $mode
  set_backend_parasitics
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  read_spef $spef
}

puts "ECO $mode $corner before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, before the repair.
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

set insts_before [instance_state]
set nets_before  [net_state]

# ----------------------------------------------------------------------------
# Clock leaves on the extracted wires
# ----------------------------------------------------------------------------
# The tree stage balances the leaves on placement estimates, which read the
# long branches of the top late against the short ones near the clock ports
# (run r11: the ingest's port registers lay within 30 ps of the mean on the
# estimate and 93 ps before it on the extraction at SS). The clock repair
# measures each leaf net's mean register arrival at the session's corner
# against the lanes' mean register arrival, the target of the top's tree
# (Dahlonega-VSE Specification, section 12). An early leaf gets delay
# buffers ahead of it, one buffer step for each step of the gap. A late one
# is moved up its buffer chain, as far as brings it nearest the target: the
# tree stage left bank pair 2's read registers 45 ps and the stall
# controller 37 ps after the lanes at SS, and so the insertion delay over
# 600 ps (run r15). A register clocked from a net that also drives the
# tree's buffers gets a buffer of its own, for its clock slew.
set delay_steps {slow 21.0 typical 16.0 fast 12.0}
# Sign-off limits clock slew at TT to 60 ps; the top's leaf nets read 5 to
# 9% more at SS than at TT (run r13), and the split leaves a margin.
set clock_split_slew {slow 55.0 typical 50.0 fast 45.0}

proc clock_arrival {pin {clock core_clk}} {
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
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The lanes' mean register arrival: the mean arrival at their clock pins
# plus the mean register arrival behind the pin that the routed lane
# measured at this corner.
proc lane_target {corner clock} {
  set times {}
  dict for {master insertion} $::block_insertion {
    foreach {port port_clock} [dict get $insertion ports] {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "lib_pin_name == $port"] {
        set time [clock_arrival $pin $clock]
        if {$time ne ""} {
          lappend times [expr {$time + [dict get $insertion $corner]}]
        }
      }
    }
  }
  if {![llength $times]} {
    error "no $clock arrival at a hardened block's clock pin"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Puts a buffer of the given cell ahead of a load pin (an odb ITerm), at the
# load's place or at the given one, by hand: insert_buffer legalizes the new cell at once, which
# crashes here without the detailed placer's set-up. The load's held clock
# cell is released for it and held again. Returns the buffer's input ITerm.
proc buffer_ahead {iterm cell label {location {}}} {
  set block  [ord::get_db_block]
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set label  [unused_label $label]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $label]
  if {$location eq ""} {
    set location [$inst getLocation]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  $inst setDoNotTouch $held
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return [$buffer findITerm A]
}

# The label itself, or with a number added where a cell or its output net
# already holds it. A second round buffers some leaves and gates again and
# finds the first round's buffers under the same names, and dbInst_create
# then returns NULL (run r19, second round).
proc unused_label {label} {
  set block [ord::get_db_block]
  set name  $label
  set index 0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${label}_[incr index]
  }
  return $name
}

proc odb_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# The delay buffers above a clock input pin that it can be moved past: each
# drives the net that the pin (or the previous one's input) is on. Only the
# chains of delay buffers that the tree stage and the repairs put in one
# place are passed, never a buffer of the tree's branching (clkbuf_*): a
# leaf moved past one hung far from its new driver, which then drove a star
# of long wires (a first try: 91 ps on one leaf stage at FF, and a hold miss
# of 59 ps that repair could not mend). Returns {odb_instance
# input_pin_arrival} pairs, nearest first.
proc chain_above {pin clock} {
  set chain {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]
        || ![regexp {delay|balance_buffer} [get_full_name $cell]]} {
      break
    }
    set input [get_pins [get_full_name $cell]/A]
    set time  [clock_arrival $input $clock]
    if {$time eq ""} {
      break
    }
    lappend chain [list [sta::sta_to_db_inst $cell] $time]
    set net [get_nets -of_objects $input]
  }
  return $chain
}

# Moves a clock input pin up its buffer chain by the number of buffers that
# brings its registers' mean arrival nearest the target, when that is
# nearer than now. A buffer left without loads is removed. Returns the
# number of buffers passed.
proc advance_clock_pin {pin clock late} {
  set now   [clock_arrival $pin $clock]
  set best  0
  set error [expr {abs($late)}]
  set index 0
  set chain [chain_above $pin $clock]
  foreach entry $chain {
    incr index
    set saved [expr {$now - [lindex $entry 1]}]
    if {abs($late - $saved) < $error} {
      set best  $index
      set error [expr {abs($late - $saved)}]
    }
  }
  if {!$best} {
    return 0
  }
  set iterm  [odb_iterm $pin]
  set target [[[lindex $chain $best-1 0] findITerm A] getNet]
  set passed [[$iterm getNet] getName]
  move_iterm $iterm $target
  remove_unloaded_buffers $passed
  return $best
}

# Buffers that drive nothing after a move, from the given net upward.
proc remove_unloaded_buffers {net_name} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  while {$net ne "NULL"} {
    set driver NULL
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![is_tree_cell $driver]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    puts "  [$driver getName]: no loads left, removed"
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc repair_clock_leaves {corner} {
  sta::worst_slack_cmd max
  set target [lane_target $corner core_clk]
  set groups {}
  set all    {}
  set loose  {}
  set leaf_pins  {}
  set leaf_slews {}
  set leaf_clock {}
  set pins [lmap pin [all_registers -clock core_clk -clock_pins] {list $pin core_clk}]
  foreach pin [all_registers -clock sel_clk -clock_pins] {
    lappend pins [list $pin sel_clk]
  }
  foreach entry $pins {
    lassign $entry pin clock
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF|ASYNC)} $cell] || [regexp {^DFFL} $cell]} {
      continue
    }
    # The clock muxes' enable flops sit on the lane trunks by design.
    set net [get_nets -of_objects $pin]
    set on_trunk 0
    foreach {trunk pattern} $::clock_trunks {
      if {[string match ${trunk}* [get_full_name $net]]} {
        set on_trunk 1
      }
    }
    set arrival [clock_arrival $pin $clock]
    if {$on_trunk || $arrival eq ""} {
      continue
    }
    lappend all $arrival
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    # A register on a net that also feeds the tree's own buffers (the tree
    # builder's dummy loads, whose outputs drive nothing, aside)
    set feeds_tree 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $load_cell ref_name]]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
        if {[llength $output] && [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]} {
          set feeds_tree 1
        }
      }
    }
    if {$feeds_tree} {
      lappend loose $pin
      continue
    }
    dict lappend groups [get_full_name $net] $arrival
    dict lappend leaf_pins [get_full_name $net] $pin
    dict set leaf_clock [get_full_name $net] $clock
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_slews [get_full_name $net]] || $slew > [dict get $leaf_slews [get_full_name $net]]} {
      dict set leaf_slews [get_full_name $net] $slew
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set step [dict get $::delay_steps $corner]
  puts [format "Clock leaves at %s: %d registers, mean %.1f ps, lanes %.1f ps, step %.1f ps" \
    $corner [llength $all] $mean $target $step]

  set counts {}
  set leaf_means {}
  dict for {net_name arrivals} $groups {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    # A leaf gets a buffer only once it is 0.7 of a step early, and moves up
    # once it is 0.4 of a step late, which keeps the top's registers from
    # overshooting the lanes toward the insertion limit.
    set gap [expr {($target - $leaf_mean) / $step}]
    set count [expr {$gap > 0 ? int(floor($gap + 0.3)) : -int(floor(0.6 - $gap))}]
    dict set counts $net_name [expr {max(-$::clock_leaf_delay_limit, min($::clock_leaf_delay_limit, $count))}]
    dict set leaf_means $net_name $leaf_mean
  }

  # The delay that every leaf under a clock gate needs goes ahead of the
  # gate, once: the gate's enable then meets setup against the later clock
  # as well (run r13: 4 buffers ahead of each of the ingest's 14 held-clock
  # leaves, and s_axis_tvalid missed setup at the held gate's enable).
  # Likewise a gate whose leaves are all late moves up as a whole.
  set buffers 0
  set gates   {}
  dict for {net_name count} $counts {
    set gate [clock_gate_of $net_name]
    if {$gate ne ""} {
      dict set gates $gate 1
    }
  }
  foreach gate [dict keys $gates] {
    lassign [gate_leaves $gate $counts] whole gate_nets
    if {!$whole || ![llength $gate_nets]} {
      puts "  $gate: not every sink is a balanced leaf, no delay at the gate"
      continue
    }
    set gate_counts [lmap net_name $gate_nets {dict get $counts $net_name}]
    set shared [tcl::mathfunc::min {*}$gate_counts]
    if {$shared < 1} {
      set latest [tcl::mathfunc::max {*}$gate_counts]
      if {$latest < 0} {
        set arrivals {}
        foreach net_name $gate_nets {
          lappend arrivals {*}[dict get $groups $net_name]
        }
        set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
        set passed [advance_clock_pin [get_pins $gate/CLK] core_clk $late]
        if {$passed} {
          foreach net_name $gate_nets {
            dict set counts $net_name 0
          }
          puts [format "  %s: %d leaves %.1f ps late, moved up %d buffers" $gate [llength $gate_nets] $late $passed]
        }
      }
      continue
    }
    set load  [odb_iterm [get_pins $gate/CLK]]
    set label [regsub -all {[^A-Za-z0-9_]} $gate _]_eco_gate_delay
    for {set i 0} {$i < $shared} {incr i} {
      set load [buffer_ahead $load $::clock_delay_buffer ${label}_$i]
      incr buffers
    }
    foreach net_name $gate_nets {
      dict set counts $net_name [expr {[dict get $counts $net_name] - $shared}]
    }
    puts [format "  %s: %d leaves, %d delay buffers ahead of the gate" $gate [llength $gate_nets] $shared]
  }

  # The stall controller's registers hang on the chain of delay buffers
  # that the tree stage put after the top mux's output gate, and the chain
  # is shortened or lengthened as a whole.
  set sel_nets [dict keys [dict filter $leaf_clock value sel_clk]]
  if {[llength $sel_nets]} {
    set arrivals {}
    foreach net_name $sel_nets {
      lappend arrivals {*}[dict get $groups $net_name]
    }
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
    set count [expr {int(round($late / $step))}]
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match sel_clk_balance_buffer* [$inst getName]]} {
        lappend chain [$inst getName]
      }
    }
    set removed 0
    while {$count > 0 && $removed < [llength $chain]} {
      set buffer [[ord::get_db_block] findInst [lindex $chain $removed]]
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          move_iterm $iterm $input
        }
      }
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      incr count -1
    }
    puts [format "  sel_clk: %d leaves %.1f ps late, %d chain buffers removed" [llength $sel_nets] $late $removed]
    foreach net_name $sel_nets {
      dict set counts $net_name 0
    }
  }

  set leaves  0
  set advanced 0
  dict for {net_name count} $counts {
    set leaf_mean [dict get $leaf_means $net_name]
    set arrivals  [dict get $groups $net_name]
    if {$count == 0} {
      continue
    }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set input  [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    if {$count < 0} {
      set passed [advance_clock_pin [get_pins [get_full_name $cell]/$input] [dict get $leaf_clock $net_name] \
        [expr {$leaf_mean - $target}]]
      if {$passed} {
        puts [format "  %s: %d registers at %.1f ps, moved up %d buffers" $net_name [llength $arrivals] $leaf_mean $passed]
        incr advanced
      }
      continue
    }
    set load   [odb_iterm [get_pins [get_full_name $cell]/$input]]
    set label  [regsub -all {[^A-Za-z0-9_]} [get_full_name $cell] _]_eco_delay
    for {set i 0} {$i < $count} {incr i} {
      set load [buffer_ahead $load $::clock_delay_buffer ${label}_$i]
      incr buffers
    }
    puts [format "  %s: %d registers at %.1f ps, %d delay buffers" $net_name [llength $arrivals] $leaf_mean $count]
    incr leaves
  }
  # The loose register's buffer sits at the tree buffer that drives it, so
  # that the long wire to the register hangs on the new buffer: placed at
  # the register, it left that wire on the tree's net and launched row_valid
  # 100 ps late into the SRAM enables (run r13).
  foreach pin $loose {
    set label  [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects $pin]] _]_eco_clock
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set place  [[[odb_iterm $driver] getInst] getLocation]
    buffer_ahead [odb_iterm $pin] $::clock_root_buffer $label $place
    puts "  [get_full_name $pin]: own clock buffer at its driver [get_full_name $driver]"
  }

  # Leaf nets whose registers' clock slew passes the split limit at this
  # corner are split in two by place, the second half on a copy of the
  # leaf buffer that hangs on the same input net (run r13: the registers
  # of two leaves under one clock gate read 64 ps of slew at TT against 60).
  set split_limit [dict get $::clock_split_slew $corner]
  set splits 0
  dict for {net_name slew} $leaf_slews {
    if {$slew <= $split_limit || ![llength [get_nets -quiet $net_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      puts [format "  %s: clock slew %.1f ps, driven by %s, not split" $net_name $slew [get_property $cell ref_name]]
      continue
    }
    split_leaf $net_name [dict get $leaf_pins $net_name]
    puts [format "  %s: clock slew %.1f ps, %d registers, split" $net_name $slew [llength [dict get $leaf_pins $net_name]]]
    incr splits
  }
  puts "Clock leaves: $buffers delay buffers ahead of $leaves leaves, $advanced leaves moved up,\
    [llength $loose] registers buffered alone, $splits leaves split at $split_limit ps"
}

# ----------------------------------------------------------------------------
# Scan clock of the APB registers
# ----------------------------------------------------------------------------
# In shift, scan_clk reaches the APB registers through the APB test clock
# mux, whose tree of 91 registers is far shorter than the core tree (run
# r15: 255 against 560 ps at SS, a spread of 368.6 ps, paid in hold buffers
# on every shift path between them). Delay buffers go ahead of the mux's
# scan clock input, so only shift sees them, until the APB registers' mean
# arrival meets the lanes'.
proc balance_scan_clock {corner} {
  sta::worst_slack_cmd max
  set block  [ord::get_db_block]
  set target [lane_target $corner scan_clk]
  set mux    [$block findInst u_apb_test_clock_mux.u_select]
  set queue  [list [[$mux findITerm Y] getNet]]
  set times  {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set time [clock_arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] scan_clk]
        if {$time ne ""} {
          lappend times $time
        }
      } elseif {[is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {![llength $times]} {
    error "no APB register behind u_apb_test_clock_mux"
  }
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count [expr {int(round(($target - $mean) / [dict get $::delay_steps $corner]))}]
  set load  [$mux findITerm B1]
  for {set i 0} {$i < $count} {incr i} {
    set load [buffer_ahead $load $::clock_delay_buffer scan_clk_apb_delay_$i]
  }
  puts [format "Scan clock: %d APB registers at %.1f ps, lanes %.1f ps, %d delay buffers" \
    [llength $times] $mean $target [expr {max($count, 0)}]]
}

# The clock gate above a leaf net, through buffers only, or "".
proc clock_gate_of {net_name} {
  set net [get_nets $net_name]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set ref  [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|HB)} $ref]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
    if {![llength $net]} {
      return ""
    }
  }
  return ""
}

# The leaf nets under a clock gate, and whether the gate drives nothing else
# than those leaves, the buffers to them and the tree builder's dummy loads.
proc gate_leaves {gate counts} {
  set queue [list [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]]
  set nets  {}
  set whole 1
  while {[llength $queue]} {
    set net_name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $counts $net_name]} {
      lappend nets $net_name
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $output] && [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]} {
          lappend queue [get_full_name $output]
        }
      } else {
        set whole 0
      }
    }
  }
  return [list $whole $nets]
}

# Moves the half of the given register clock pins that lies farthest along
# the longer side of their box onto a copy of the net's driving buffer,
# placed amid them, whose input joins the driver's input net.
proc split_leaf {net_name pins} {
  set block  [ord::get_db_block]
  set driver [odb_iterm [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]
  set source [$driver getInst]
  set iterms [lmap pin $pins {odb_iterm $pin}]
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign [[[lindex $entry 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set label  [unused_label [regsub -all {[^A-Za-z0-9_]} [$source getName] _]_eco_split]
  set buffer [odb::dbInst_create $block [$source getMaster] $label]
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  foreach entry $moved {
    set iterm [lindex $entry 0]
    set inst  [$iterm getInst]
    set held  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Clock trunk on the upper layers
# ----------------------------------------------------------------------------
# The core_clk trunk to the lane pins is wire-bound: four buffer stages took
# 223 ps at SS, partly on M4 (run r15), against the 170 ps budgeted. Its
# nets are routed again on M6 and M7 alone, which have the lowest
# resistance of the top's layers. They keep the minimum width: the kit
# allows only odd multiples of it on M4 to M7 (WIDTHTABLE, and the deck's
# M6.W.3), and a via must be as wide as the M6 line it lands on, so a rule
# of double width left 27 violations that detailed routing could not mend
# (run r19, first try).
set trunk_layers  M6-M7
set forced_nets   {}

proc route_clock_trunks {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match core_lanes* [$net getName]]} {
      lappend ::forced_nets [$net getName]
      incr count
    }
  }
  if {!$count} {
    error "no core_clk trunk nets"
  }
  puts "Clock trunk: $count nets routed again on $::trunk_layers"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
foreach repair $repairs {
  switch -regexp -matchvar match $repair {
    {^design(_margin)?$} {
      # Slew, capacitance and wire length on the extracted wires. The test
      # controls are freed, since the mode holds them constant and the
      # repair would skip their nets, and the mode is read again after.
      # The repair estimates the nets it changes by placement, because some
      # routed nets' guides no longer reach every pin.
      # design_margin leaves 15% of the slew and capacitance limits free:
      # sign-off read slews up to 43 ps over the 320 ps limit on nets that
      # the plain repair had left within it (run r11).
      free_test_controls
      estimate_parasitics -placement
      read_spef $spef
      if {[lindex $match 1] ne ""} {
        repair_design -slew_margin 15 -cap_margin 15
      } else {
        repair_design
      }
      read_mode_sdc $mode
      set_backend_parasitics
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
      read_spef $spef
    }
    {^clock$} {
      repair_clock_leaves $corner
      estimate_parasitics -global_routing
      read_spef $spef
    }
    {^trunk$} {
      route_clock_trunks
    }
    {^scan_clock$} {
      balance_scan_clock $corner
      # A placement estimate goes ahead of the routed one, because only it
      # empties the estimator's list of nets that the new buffers changed.
      # The routed estimate keeps the list, and the next repair_timing then
      # stops on entry with EST-0104 (inconsistent parasitics state).
      estimate_parasitics -placement
      estimate_parasitics -global_routing
      read_spef $spef
    }
    {^setup([0-9]+)?$} {
      # setupN keeps N ps of setup, plain setup the level's margin.
      set margin [expr {[lindex $match 1] ne "" ? [lindex $match 1] : $eco_setup_margin}]
      repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -verbose
    }
    {^hold([0-9]+)?$} {
      # holdN keeps N ps of hold, plain hold the level's margin.
      set margin [expr {[lindex $match 1] ne "" ? [lindex $match 1] : $eco_hold_margin}]
      repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -verbose
    }
    default {
      error "unknown repair $repair"
    }
  }
}

# Only new and resized cells move: every other cell is locked while the
# placement is legalized.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 0] ne [lindex $now 0]} {
    dict set changed_insts $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed, or that touches a new, resized
# or moved cell, are removed and routed again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
                   || $name in $forced_nets}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed_insts $inst_name]
          || [lrange [dict get $insts_before $inst_name] 1 2] ne [[$iterm getInst] getLocation]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "ECO $mode $corner: [dict size $changed_insts] new or resized cells, [llength $rerouted] nets to route again"
# The incremental global route cannot move the nets it does not route, so
# a few new nets next to the SRAM pins may leave an edge over its capacity
# (run r14, second round: 12 nets, an overflow of 2 on M2, read with the
# copied guides above still in place). The detailed
# routing of the last session clears it; it fails on unrouted nets, and
# sign-off checks the routed level's DRC.
if {[llength $forced_nets]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
}
global_route -end_incremental -allow_congestion
remove_duplicate_guides

save_checkpoint $::env(TO).odb
