# ============================================================================
# ci_check.tcl    Constraint, macro and supply checks after placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set mode     $::env(MODE)
set stage    $::env(STAGE)
set failures {}
load_checkpoint $stage.odb slow

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query that comes back empty is a constraint that matches
# nothing. Queries marked -quiet are left to the writer.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [original_COMMAND {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

utl::redirectStringBegin
set code [catch {read_mode_sdc $mode} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$code} {
  lappend failures "SDC for $mode does not read: $message"
}
foreach query $unmatched {
  lappend failures "matches nothing in $mode: $query"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects|STA-03[0-9][0-9]} $line]} {
    lappend failures "SDC warning in $mode: $line"
  }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]
puts $setup_log
# A scan flop's SI is left unconstrained where the mode holds its SE at 0,
# because the flop then never takes it.
set held 0
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line]} {
    continue
  }
  if {[regexp {^(.*)/SI$} $line -> flop]} {
    set enable [get_pins -quiet $flop/SE]
    if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "0"} {
      incr held
      continue
    }
  }
  lappend failures "unconstrained in $mode: $line"
}
if {$held} {
  puts "Scan inputs held off by scan_en in $mode: $held"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells are not on rows yet after global placement, so only the grid itself
# is checked there, and every cell's supply pins by their nets.
set grid_args [expr {[string match *global* $stage] ? "-floorplanning" : ""}]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no supply net $net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
puts "CHECK [expr {[llength $failures] ? "FAIL" : "PASS"}] $design $stage $mode: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
