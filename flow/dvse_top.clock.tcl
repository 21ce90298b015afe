# ============================================================================
# dvse_top.clock.tcl    Top register tree evened out at its leaves
# ============================================================================
# Sourced by cts.tcl after the roots are balanced. The tree builder balances
# the clock-gated branches against the free ones only coarsely, so the top's
# registers spread over about 160 ps around the lanes' mean. Each leaf whose
# registers arrive early at both corners gets delay buffers ahead of its
# driver, which closes the spread from below toward the lanes.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Hung on a leaf net, an SRAM takes its clock one buffer after the registers.
# Its buffer moves onto the input net of that leaf's driver, so the SRAM
# sits at the registers' level. A trunk leaf also drives the top mux's
# enable flops, so an SRAM hung there goes to the nearest register leaf
# outside the trunks instead.
proc is_trunk_net {name} {
  foreach {trunk pattern} $::clock_trunks {
    if {[string match ${trunk}_* $name] || $name eq $trunk} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nearest leaf net of the register tree under the given root: a clock
# net whose driver is a buffer of that tree, not a clock gate's, and which
# drives register clock pins.
proc nearest_register_leaf {box root_name} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_dist 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_cell $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [is_trunk_net [$net getName]]
        || [[tree_root_net $net] getName] ne $root_name} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set dist [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best $net
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf under $root_name"
  }
  return $best
}

# A bank SRAM's write inputs come from registers one clock gate and a gated
# tree below the bank pair's read gate, which sits beside the pair. Its clock
# buffer therefore takes the read gate's own clock input net and sits at the
# SRAM's clock pin: the SRAM is clocked a little before those registers and
# needs no hold buffers on its write data. Hung on the tree's leaves, where
# the nearest register leaf lay up to 100 um away across the SRAM band, the
# SRAMs were clocked up to 150 ps after those registers at FF and took some
# 10,000 hold buffers, which cost 100 ps of setup on the write data.
proc sram_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock buffer [$buffer getName] drives no SRAM"
}

proc sram_clock_pin_or_null {inst} {
  if {![string match *_ram_clock [$inst getName]]} {
    return NULL
  }
  return [sram_clock_pin $inst]
}

proc move_input {inst net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $held
}

set bank_srams 0
foreach inst [$block getInsts] {
  set sram_pin [sram_clock_pin_or_null $inst]
  if {$sram_pin eq "NULL" || ![regexp $bank_sram_pattern [[$sram_pin getInst] getName] -> index]} {
    continue
  }
  set gate [$block findInst u_bank_pair_$index.u_read_gate.u_gate]
  if {$gate eq "NULL"} {
    error "no read gate for bank pair $index"
  }
  set net [[$gate findITerm CLK] getNet]
  move_input $inst $net
  set pin_box  [$sram_pin getBBox]
  set sram_box [[$sram_pin getInst] getBBox]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$sram_box yMax] + [[$inst getMaster] getHeight]}]
  incr bank_srams
  puts "[$inst getName] on [$net getName], at its SRAM's clock pin"
}
if {$bank_srams != 2 * [llength [lsearch -all -inline -regexp \
      [lmap i [$block getInsts] {$i getName}] {^u_bank_pair_\d+\.u_read_gate\.u_gate$}]]} {
  error "$bank_srams bank SRAMs hung on read gate nets"
}

# The fail-log SRAM stays on the register tree.
foreach inst [$block getInsts] {
  if {![string match *_ram_clock [$inst getName]]} {
    continue
  }
  set sram_pin [sram_clock_pin $inst]
  if {[regexp $bank_sram_pattern [[$sram_pin getInst] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set leaf  [$input getNet]
  if {[is_trunk_net [$leaf getName]]} {
    set sram_pin [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sram_pin $iterm
      }
    }
    set leaf [nearest_register_leaf [$sram_pin getBBox] [[tree_root_net $leaf] getName]]
    $inst setLocation {*}[[net_driver $leaf] getLocation]
  }
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || ![is_tree_cell $driver]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $parent
  puts "[$inst getName] on [$parent getName], above [$leaf getName]"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# Mean arrival of each leaf net's sinks by corner, for the core_clk registers
# and SRAMs of the top.
proc pin_arrival {pin {wanted core_clk}} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $clock eq $wanted} {
        dict lappend times [corner_of $scene] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

proc leaf_groups {} {
  sta::worst_slack_cmd max
  set ::leaf_nets {}
  set pins [all_registers -clock core_clk -clock_pins]
  # The bank SRAMs are clocked early on purpose (above) and get no delay.
  foreach sram [get_cells -quiet -filter "ref_name == $::sram_master" *] {
    if {![regexp $::bank_sram_pattern [get_full_name $sram]]} {
      lappend pins [get_pins [get_full_name $sram]/clk]
    }
  }
  set ::leaf_pins {}
  set groups {}
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DFFL|ICG)} $cell] || [dict exists $::block_insertion $cell]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {[dict size $arrival] != [llength $::corners]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set ::leaf_nets [get_full_name $net] $net
    dict lappend ::leaf_pins [get_full_name $net] $pin
    dict lappend groups [get_full_name $net] $arrival
  }
  set means {}
  dict for {net arrivals} $groups {
    set mean {}
    foreach corner $::corners {
      set values [lmap arrival $arrivals {dict get $arrival $corner}]
      dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict set means $net $mean
  }
  return $means
}

# A net that drives tree buffers as well as registers: the tree builder hangs
# a few registers on a branch net beside the leaf buffers below it. The
# tree's dummy loads, whose outputs drive nothing, don't count.
proc feeds_tree {net} {
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $load_cell ref_name]]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
      if {[llength $output] && [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Leaf delays
# ----------------------------------------------------------------------------
# The target is the lanes' mean register arrival. A leaf gets the number of
# delay buffers that brings it nearest the target at both corners, judged by
# the larger of the two corners' errors, and none if it is late already.
# On a net that also drives tree buffers, a delay ahead of the driver would
# delay the whole branch below it (run r28: three delay buffers ahead of a
# branch buffer that drove three registers and eleven leaf buffers made
# those leaves 65 ps later, and the top's registers reached 716 ps at SS
# after global routing). The registers of such a net get a clock buffer of
# their own at the driver, which counts as one step, and the rest of the
# delay goes ahead of that buffer.
#
# The delay that every leaf under a clock gate needs goes ahead of the gate
# once, and each leaf takes only the rest: with the gates at their
# registers, the top's registers arrive 100 to 200 ps before the lanes after
# the build, and leaf by leaf that took 2,355 delay buffers (run r29's tree
# stage, first try).
set lane_means [mean_arrivals core_clk:dvse_lane]
# One delay buffer's step at each corner, as the root balance sees it.
set step       {slow 21.0 fast 12.0}

proc step_count {mean limit} {
  set best_count 0
  set best_error [tcl::mathfunc::max {*}[lmap corner $::corners \
    {expr {abs([dict get $::lane_means $corner] - [dict get $mean $corner])}}]]
  for {set count 1} {$count <= $limit} {incr count} {
    set error [tcl::mathfunc::max {*}[lmap corner $::corners \
      {expr {abs([dict get $::lane_means $corner] - [dict get $mean $corner] - $count * [dict get $::step $corner])}}]]
    if {$error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  return $best_count
}

# Delay buffers ahead of an input pin (a sta pin), one after the other.
proc delay_chain {load count label} {
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $load] \
      -buffer_name ${label}_leaf_delay -net_name ${label}_leaf_delay_net]
    set load [get_pins [get_full_name $buffer]/A]
  }
}

# The clock gate at the root of a leaf net's buffer chain, or NULL.
proc leaf_gate {net} {
  set driver [net_driver [tree_root_net [sta::sta_to_db_net $net]]]
  if {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]]} {
    return $driver
  }
  return NULL
}

set leaf_means [leaf_groups]
set counts {}
dict for {net mean} $leaf_means {
  dict set counts $net [step_count $mean $clock_delay_limit]
}

# Gates whose registers all lie on leaf nets that were measured
set gate_nets {}
dict for {net mean} $leaf_means {
  set gate [leaf_gate [dict get $::leaf_nets $net]]
  if {$gate ne "NULL"} {
    dict lappend gate_nets [$gate getName] $net
  }
}
set gate_buffers 0
set gated        0
dict for {gate nets} $gate_nets {
  set measured 0
  foreach net $nets {
    incr measured [llength [dict get $::leaf_pins $net]]
  }
  if {$measured != [dict size [gate_registers $gate]]} {
    puts "Clock gate $gate: [dict size [gate_registers $gate]] registers, $measured measured, no delay at the gate"
    continue
  }
  set shared [tcl::mathfunc::min {*}[lmap net $nets {dict get $counts $net}]]
  if {$shared < 1} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9_]} $gate _]
  delay_chain [get_pins $gate/CLK] $shared $label
  foreach net $nets {
    dict set counts $net [expr {[dict get $counts $net] - $shared}]
  }
  incr gate_buffers $shared
  incr gated
}
estimate_parasitics -placement

set delayed      0
set buffers      0
set split_leaves 0
dict for {net count} $counts {
  set count [expr {min($count, $clock_leaf_delay_limit)}]
  if {$count == 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [dict get $::leaf_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell  [get_cells -of_objects $driver]
  set label [regsub -all {[^A-Za-z0-9_]} [get_full_name $cell] _]
  if {[feeds_tree [dict get $::leaf_nets $net]]} {
    set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {microns $value}]
    set split [insert_buffer -buffer_cell $clock_root_buffer -load_pins [dict get $::leaf_pins $net] \
      -location $location -buffer_name ${label}_leaf_split -net_name ${label}_leaf_split_net]
    set load [get_pins [get_full_name $split]/A]
    incr count -1
    incr split_leaves
  } else {
    set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    set load [get_pins [get_full_name $cell]/$input]
  }
  delay_chain $load $count $label
  incr buffers $count
  incr delayed
}
puts "Leaf delays: $gate_buffers buffers ahead of $gated clock gates, $buffers ahead of $delayed leaves, $split_leaves of them registers split off a branch net"

detailed_placement
estimate_parasitics -placement
report_clock_tree_summary $clock_balance_groups

# ----------------------------------------------------------------------------
# Stall controller clock
# ----------------------------------------------------------------------------
# With both corners in one session, the latency of a generated clock mixes
# them, so the root balance misjudges sel_clk. Its registers are measured
# here as their latency behind the top mux's output plus core_clk's arrival
# at the output gate's input, each at its own corner (which leaves out the
# gate's own 15 to 25 ps), and the delay chain is shortened
# or lengthened one buffer at a time while the larger of the two corners'
# errors against the lanes falls.
proc sel_means {pins} {
  sta::worst_slack_cmd max
  set master_time [pin_arrival [get_pins u_sel_clock_mux.u_output_gate/A] core_clk]
  set source_time [pin_arrival [get_pins u_sel_clock_mux.u_output_gate/Y] sel_clk]
  set means {}
  foreach pin $pins {
    dict for {corner time} [pin_arrival $pin sel_clk] {
      dict lappend means $corner [expr {$time - [dict get $source_time $corner] + [dict get $master_time $corner]}]
    }
  }
  return [dict map {corner values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc sel_error {pins lane_means} {
  set means [sel_means $pins]
  return [tcl::mathfunc::max {*}[lmap corner $::corners \
    {expr {abs([dict get $means $corner] - [dict get $lane_means $corner])}}]]
}

proc sel_chain {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sel_clk_balance_buffer* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc sel_chain_add {} {
  set block  [ord::get_db_block]
  set gate   [$block findInst u_sel_clock_mux.u_output_gate]
  set root   [[$gate findITerm Y] getNet]
  set name   sel_clk_balance_buffer_[incr ::sel_chain_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
}

# remove_buffers refuses buffers on a clock net, so the last chain buffer's
# loads are moved onto its input net by hand.
proc sel_chain_remove {} {
  set block  [ord::get_db_block]
  set buffer [$block findInst [lindex [sel_chain] end]]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set sel_pins [all_registers -clock sel_clk -clock_pins]
set sel_chain_count 0
set sel_error [sel_error $sel_pins $lane_means]
puts [format "sel_clk against the lanes: %s, error %.1f ps, %d chain buffers" \
  [sel_means $sel_pins] $sel_error [llength [sel_chain]]]

# Shorter chain first, then longer, while the error falls
set moved 0
while {[llength [sel_chain]]} {
  sel_chain_remove
  set error [sel_error $sel_pins $lane_means]
  if {$error >= $sel_error} {
    sel_chain_add
    break
  }
  set sel_error $error
  incr moved
}
if {!$moved} {
  for {set count 0} {$count < $clock_delay_limit} {incr count} {
    sel_chain_add
    set error [sel_error $sel_pins $lane_means]
    if {$error >= $sel_error} {
      sel_chain_remove
      break
    }
    set sel_error $error
  }
}
puts [format "sel_clk against the lanes: %s, error %.1f ps, %d chain buffers" \
  [sel_means $sel_pins] $sel_error [llength [sel_chain]]]
detailed_placement
estimate_parasitics -placement
