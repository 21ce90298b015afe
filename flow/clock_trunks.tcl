# ============================================================================
# clock_trunks.tcl    Balanced trunks from a clock root to hardened blocks
# ============================================================================
# Sourced by cts.tcl at a level whose settings name clock_trunks. Each trunk
# takes the blocks' clock pins of one clock off their net before the tree
# builder runs, and afterwards drives them through a binary tree of placed
# buffers: the sinks, sorted along the row that they share, are paired from
# the west, each pair driven by a buffer midway between them on a line
# below the sinks, and each pair of buffers by one midway between those, up
# to a single node. Every sink thus sees the same number of buffers and the
# same wire lengths. A drive buffer beside the root net's driver feeds the
# top node, so the root net carries one load for the whole trunk.
#
# The file also moves the level's clock gates to their registers before the
# builder runs (last section).

set ::trunk_sinks  {}
set ::trunk_leaves {}

proc trunk_iterm {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    error "no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The sinks of each trunk come off their net, which must be the same for all.
proc hold_back_trunk_sinks {} {
  foreach {trunk pattern} $::clock_trunks {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
      error "trunk $trunk: no pins match $pattern"
    }
    set root ""
    set sinks {}
    foreach pin $pins {
      set iterm [trunk_iterm $pin]
      set net_name [[$iterm getNet] getName]
      if {$root eq ""} {
        set root $net_name
      } elseif {$net_name ne $root} {
        error "trunk $trunk: [$iterm getName] is on $net_name, not on $root"
      }
      lappend sinks [list $iterm {*}[iterm_centre $iterm]]
      $iterm disconnect
    }
    dict set ::trunk_sinks $trunk [list $root $sinks]
    puts "Trunk $trunk: [llength $sinks] pins held back from $root"
  }
}

proc place_trunk_buffer {name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Builds every trunk and returns the drive buffers' input pins, which stay
# on the root nets when the roots are balanced.
proc build_clock_trunks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set keep  {}
  dict for {trunk entry} $::trunk_sinks {
    lassign $entry root sinks
    set sinks [lsort -integer -index 1 $sinks]
    set line_y [expr {[tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]] \
                      - $::clock_trunk_offset * $dbu}]

    # Nodes of one level: {x input_iterm}. The sinks are the first level.
    set nodes [lmap sink $sinks {list [lindex $sink 1] [lindex $sink 0]}]
    set level 0
    set leaves {}
    while {[llength $nodes] > 1} {
      set next {}
      for {set i 0} {$i < [llength $nodes]} {incr i 2} {
        set pair [lrange $nodes $i [expr {$i + 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap node $pair {lindex $node 0}]] / double([llength $pair])}]
        set name ${trunk}_l${level}_[expr {$i / 2}]
        set inst [place_trunk_buffer $name $x $line_y]
        set net  [trunk_net ${name}_net]
        [$inst findITerm Y] connect $net
        foreach node $pair {
          [lindex $node 1] connect $net
        }
        if {$level == 0} {
          lappend leaves [list $net $x $line_y]
        }
        lappend next [list $x [$inst findITerm A]]
      }
      set nodes $next
      incr level
    }

    # The drive buffer sits beside the root net's driver.
    set root_net [$block findNet $root]
    set driver   NULL
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "trunk $trunk: $root has no driver"
    }
    lassign [iterm_centre $driver] driver_x driver_y
    set drive [place_trunk_buffer ${trunk}_root $driver_x $driver_y]
    [$drive findITerm A] connect $root_net
    set trunk_net [trunk_net $trunk]
    [$drive findITerm Y] connect $trunk_net
    [lindex $nodes 0 1] connect $trunk_net
    lappend keep ${trunk}_root/A

    dict set ::trunk_leaves $root $leaves
    puts [format "Trunk %s: %d sinks, %d levels, line at %.3f um, top node at %.3f um" $trunk \
      [llength $sinks] $level [expr {$line_y / double($dbu)}] \
      [expr {[lindex $nodes 0 0] / double($dbu)}]]
  }
  return $keep
}

# A mux pin that came off a trunk's root net joins the trunk's nearest leaf,
# so that the top's own mux takes its clock as late as the blocks' muxes.
proc clock_pin_net {net iterm} {
  if {![dict exists $::trunk_leaves [$net getName]]} {
    return $net
  }
  lassign [iterm_centre $iterm] x y
  set best NULL
  set best_dist 0
  foreach leaf [dict get $::trunk_leaves [$net getName]] {
    lassign $leaf leaf_net leaf_x leaf_y
    set dist [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best $leaf_net
      set best_dist $dist
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# Global placement puts a clock gate beside the logic of its enable, and the
# tree builder then starts the gate's tree at the middle of its registers,
# so the clock runs out to the gate and back. A gate whose registers' middle
# lies more than clock_gate_move_distance from it moves there before the
# trees are built (run r28: the ingest's two gates sat at the east end of
# their 130 um row of registers, fed from a leaf 175 um to the west, and
# their trees set the latency that the builder balanced every other branch
# of core_clk to). A level without the setting keeps its gates in place.
# The step runs here, as this file is the one that cts.tcl sources at a
# level with trunks before the builder runs, and only the top has trunks.
if {[info exists clock_gate_move_distance]} {
  set moved_gates 0
  foreach inst $clock_path {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set registers [gate_registers [$inst getName]]
    if {![dict size $registers]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach name [dict keys $registers] {
      lassign [[$block findInst $name] getLocation] reg_x reg_y
      set x [expr {$x + $reg_x}]
      set y [expr {$y + $reg_y}]
    }
    set x [expr {round($x / [dict size $registers])}]
    set y [expr {round($y / [dict size $registers])}]
    lassign [$inst getLocation] gate_x gate_y
    set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$distance <= $clock_gate_move_distance} {
      continue
    }
    $inst setLocation $x $y
    incr moved_gates
    puts [format "Clock gate %s: %d registers, moved %.1f um to their middle" \
      [$inst getName] [dict size $registers] $distance]
  }
  if {$moved_gates} {
    detailed_placement
  }
}
