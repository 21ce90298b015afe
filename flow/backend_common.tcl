# ============================================================================
# backend_common.tcl    Settings and procedures from the clock tree onward
# ============================================================================

source $::env(FLOW_DIR)/config/$design.backend.tcl

set rcx_rules $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# The kit's clock wire estimate is a mix of thin layers, while the tree is
# routed mostly on M5, so clock nets are estimated on that layer. The rule
# file resets it, so this follows every read of the constraints.
proc set_backend_parasitics {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
  set_wire_rc -clock -layer $::clock_wire_layer
}

# ----------------------------------------------------------------------------
# Clock tree queries
# ----------------------------------------------------------------------------
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The net that feeds a chain of buffers and inverters ending at this net.
proc tree_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Gates, buffers and clock gates reached from the clock ports before any
# register, each once.
proc clock_path_insts {} {
  set found {}
  set nets  {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(AND|OR|NAND|NOR|AO22|ICG|BUF|INV|CKINV|HB)} $master]} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# A macro clock pin gets a buffer of its own on the nearest leaf net of the
# register tree, placed beside that leaf's driver, so that the leaf net
# keeps a short stub and the macro sits one buffer behind its registers.
proc hang_on_tree {iterm root_name} {
  set block  [ord::get_db_block]
  set leaf   [nearest_leaf_net $root_name [$iterm getBBox]]
  set driver NULL
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  set name   [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] ${name}_clock]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $leaf
}

# Among the tree's nets that drive registers directly, the one whose driver
# lies nearest to the box, found under one root net.
proc nearest_leaf_net {root_name box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best      NULL
  set best_dist 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_cell $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register || [[tree_root_net $net] getName] ne $root_name} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set dist [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best      $net
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    error "no register tree below $root_name"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock arrival summary
# ----------------------------------------------------------------------------
# Arrivals of the rising clock at every rising-edge register and SRAM clock
# pin, midway between early and late, by scene and clock, in the session's
# time unit.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  set pins [all_registers -clock_pins]
  foreach sram [get_cells -quiet -filter "ref_name == $::sram_master" *] {
    lappend pins [get_pins [get_full_name $sram]/clk]
  }
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DFFL|ICG)} $cell] || [dict exists $::block_insertion $cell]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
          dict lappend times [list [corner_of $scene] $clock] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    dict for {key values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict lappend found $key [expr {($low + $high) / 2.0}]
    }
  }

  # A hardened block counts as its clock pin plus the mean register arrival
  # measured in the block's own run, under CLOCK:MASTER.
  dict for {master insertion} $::block_insertion {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      foreach {port clock} [dict get $insertion ports] {
        set pin [get_pins [get_full_name $inst]/$port]
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
          set paths [$vertex path_iterator rise $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene tag_clock]
                && $tag_clock eq $clock} {
              dict lappend times $scene [sta::time_sta_ui [$path arrival]]
            }
          }
          $paths finish
        }
        dict for {scene values} $times {
          set low  [tcl::mathfunc::min {*}$values]
          set high [tcl::mathfunc::max {*}$values]
          dict lappend found [list [corner_of $scene] $clock:$master] \
            [expr {($low + $high) / 2.0 + [dict get $insertion [corner_of $scene]]}]
        }
      }
    }
  }
  return $found
}

# A session with one corner names its scene "default".
proc corner_of {scene} {
  if {$scene eq "default" && [info exists ::session_corner]} {
    return $::session_corner
  }
  return $scene
}

proc report_clock_tree_summary {{groups {}}} {
  foreach line [clock_tree_summary $groups] {
    puts $line
  }
}

proc clock_tree_summary {groups} {
  set lines    {}
  set by_scene {}
  set arrivals [clock_arrivals]
  dict for {key values} $arrivals {
    lassign $key scene clock
    dict lappend by_scene $scene $clock
  }
  foreach scene [lsort [dict keys $by_scene]] {
    set clocks [lsort [dict get $by_scene $scene]]
    foreach group [concat [lmap clock $clocks {list $clock}] $groups] {
      set values {}
      foreach clock $group {
        if {[dict exists $arrivals [list $scene $clock]]} {
          lappend values {*}[dict get $arrivals [list $scene $clock]]
        }
      }
      if {![llength $values]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "clock %-8s %-22s sinks %6d  insertion %7.1f .. %7.1f  mean %7.1f  spread %6.1f" \
        $scene [join $group +] [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
  return $lines
}

# Mean arrival of a clock's registers at each corner.
proc mean_arrivals {clock} {
  set arrivals [clock_arrivals]
  set means {}
  foreach corner $::corners {
    if {![dict exists $arrivals [list $corner $clock]]} {
      error "no registers of $clock at $corner"
    }
    set values [dict get $arrivals [list $corner $clock]]
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# How much later the late clock's registers are than the early clock's, at
# each corner.
proc clock_gaps {early late} {
  set early_means [mean_arrivals $early]
  set late_means  [mean_arrivals $late]
  return [dict map {corner time} $late_means {expr {$time - [dict get $early_means $corner]}}]
}

# Delay buffers on a clock net ahead of a group's tree, one at a time, while
# the next one is expected to shrink the larger of the corners' gaps. Loads
# in keep (mux pins, trunk roots) stay on the net.
proc balance_root {early late net_name keep} {
  set net [[ord::get_db_block] findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    set name [$iterm getName]
    if {[$iterm isInputSignal] && $name ni $keep} {
      lappend loads $name
    }
  }
  set label [regsub -all {[^A-Za-z0-9_]} $early _]
  set gaps  [clock_gaps $early $late]
  set steps {}
  for {set count 0} {$count < $::clock_delay_limit} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
    if {[tcl::mathfunc::max {*}[dict values $gaps]] <= 0} {
      break
    }
    # The first buffer on a heavily loaded net can gain nothing, since it
    # unloads the driver, so only real steps predict the next one.
    if {[dict size $steps] && [tcl::mathfunc::min {*}[dict values $steps]] > 1.0} {
      set next [tcl::mathfunc::max {*}[lmap corner [dict keys $gaps] \
        {expr {abs([dict get $gaps $corner] - [dict get $steps $corner])}}]]
      if {$next >= $worst} {
        break
      }
    } elseif {[tcl::mathfunc::min {*}[dict values $gaps]] <= 0} {
      break
    }
    set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $loads \
      -buffer_name ${label}_balance_buffer -net_name ${label}_balance_net]
    set loads [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set before $gaps
    set gaps   [clock_gaps $early $late]
    set steps  [dict map {corner gap} $before {expr {$gap - [dict get $gaps $corner]}}]
  }
  puts "Balance $early against $late: $count delay buffers, gap [dict map {corner gap} $gaps {format %.1f $gap}]"
}

# ----------------------------------------------------------------------------
# Root gate balance
# ----------------------------------------------------------------------------
# Registers below a clock gate's output, by instance name.
proc gate_registers {name} {
  set found {}
  set nets [list [[[ord::get_db_block] findITerm $name/GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {[is_tree_cell $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# How much later the gate's registers are than the other registers of its
# clock, at each corner, with the same arrivals as clock_arrivals.
proc gate_gaps {registers} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^(DFFL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set side [expr {[dict exists $registers [$inst getName]] ? "gate" : "rest"}]
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach edge {min max} {
      set paths [$vertex path_iterator rise $edge]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]
            && $clock eq $::clock_gate_clock} {
          dict lappend times [corner_of $scene] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    dict for {corner values} $times {
      set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict lappend sums [list $corner $side] $mid
    }
  }
  set gaps {}
  foreach corner $::corners {
    foreach side {gate rest} {
      if {![dict exists $sums [list $corner $side]]} {
        error "no $side registers of $::clock_gate_clock at $corner"
      }
      set values [dict get $sums [list $corner $side]]
      set mean($side) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict set gaps $corner [expr {$mean(gate) - $mean(rest)}]
  }
  return $gaps
}

# Takes a buffer out, its loads back on its input net.
proc remove_clock_buffer {inst} {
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
}

# Delay buffers ahead of whichever side is early at the slow corner, as for
# the root balance. Ahead of the gate they sit beside it, since the root
# buffer drives the trunk better than a delay buffer.
proc balance_gate {name keep} {
  set registers [gate_registers $name]
  set gaps  [gate_gaps $registers]
  set clock_pin [[ord::get_db_block] findITerm $name/CLK]
  if {[dict get $gaps slow] > 0} {
    set sign 1
    set loads {}
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getName] ni $keep} {
        lappend loads [$iterm getName]
      }
    }
  } else {
    set sign -1
    set loads [list [$clock_pin getName]]
  }
  set location [lmap value [[$clock_pin getInst] getLocation] {microns $value}]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set steps {}
  for {set count 0} {$count < $::clock_delay_limit} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
    if {[dict size $steps] && [tcl::mathfunc::min {*}[dict values $steps]] > 1.0} {
      set next [tcl::mathfunc::max {*}[lmap corner [dict keys $gaps] \
        {expr {abs([dict get $gaps $corner] - $sign * [dict get $steps $corner])}}]]
      if {$next >= $worst} {
        break
      }
    } elseif {$sign * [tcl::mathfunc::min {*}[dict values $gaps]] <= 0} {
      break
    }
    set options {}
    if {$sign < 0} {
      set options [list -location $location]
    }
    set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $loads {*}$options \
      -buffer_name ${label}_balance_buffer -net_name ${label}_balance_net]
    set loads [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set before $gaps
    set gaps   [gate_gaps $registers]
    set steps  [dict map {corner gap} $before {expr {$sign * ($gap - [dict get $gaps $corner])}}]

    # One delay buffer can overshoot a gap of a few picoseconds, so a buffer
    # that leaves the larger gap wider than before is taken out again.
    set after [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
    if {$after > $worst} {
      remove_clock_buffer [sta::sta_to_db_inst $buffer]
      estimate_parasitics -placement
      set gaps $before
      break
    }
  }
  puts "Balance $name: $count delay buffers, gap [dict map {corner gap} $gaps {format %.1f $gap}]"
}
