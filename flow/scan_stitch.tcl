# ============================================================================
# scan_stitch.tcl    Scan chains by clock root and location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A flop's root is found by walking its clock net back through buffers,
# inverters and clock gates to a port or to the first other driver.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "net [$net getName]"
}

set roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend roots [clock_root [$inst findITerm CLK]] $inst
  }
}

# ----------------------------------------------------------------------------
# Chains per root
# ----------------------------------------------------------------------------
# Each root gets the chains its length limit needs, and the spare chains go
# one at a time to the root with the longest chains.
set chain_count [dict create]
set needed 0
dict for {root flops} $roots {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_limit)))}]
  dict set chain_count $root $count
  incr needed $count
}
if {$needed > $scan_chains} {
  error "Scan needs $needed chains of at most $scan_chain_limit flops, and the level has $scan_chains"
}
for {set spare [expr {$scan_chains - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {root flops} $roots {
    set length [expr {[llength $flops] / double([dict get $chain_count $root])}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A root's flops are cut into vertical stripes, one per chain. Each chain
# climbs the west half of its stripe and comes down the east half, so both
# ends lie near the south edge with the scan ports.
proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc stripe_order {flops} {
  set located [lsort -integer -index 0 [lmap inst $flops {flop_location $inst}]]
  set half    [expr {[llength $located] / 2}]
  set west    [lsort -integer -increasing -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set east    [lsort -integer -decreasing -index 1 [lrange $located $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# A synchronizer's first stage is a flop of a synchronizer whose data comes
# from outside that synchronizer.
proc sync_first_stage {inst} {
  set name [$inst getName]
  if {![string match $::sync_stages $name]} {
    return 0
  }
  set prefix [string range $name 0 [string last ".stage" $name]]
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string first $prefix [[$iterm getInst] getName]] == 0} {
      return 0
    }
  }
  return 1
}

proc avoid_sync_end {chain} {
  if {![sync_first_stage [lindex $chain end]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![sync_first_stage $inst]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "Every flop of a chain is a synchronizer's first stage"
}

set chains {}
foreach root [lsort [dict keys $roots]] {
  set located [lsort -integer -index 0 [lmap inst [dict get $roots $root] {flop_location $inst}]]
  set count   [dict get $chain_count $root]
  set total   [llength $located]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set stripe [lmap entry [lrange $located $first $last] {lindex $entry 2}]
    lappend chains [list $root [avoid_sync_end [stripe_order $stripe]]]
  }
}

# Chains are numbered from west to east, as the scan ports are.
set chains [lsort -integer -index 2 [lmap chain $chains {
  list {*}$chain [lindex [flop_location [lindex $chain 1 0]] 0]
}]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The chain ends replace the constant that the RTL ties to scan_out.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set port_index $scan_first_port
foreach chain $chains {
  lassign $chain root flops
  set scan_in  [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "No scan port pair $port_index"
  }

  set net [$scan_in getNet]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set net [output_net $inst]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach pin [$tie_net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$tie_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "Scan chain %2d: %4d flops, %s, from %s to %s" $port_index [llength $flops] \
    $root [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr port_index
}
