# ==============================================================================
# picture_data.tcl    Clock networks and routing congestion for pictures
# ==============================================================================

set kind     $::env(PICTURE_KIND)
set odb_file $::env(PICTURE_ODB)
set out_file $::env(PICTURE_OUT)

proc fail {text} {
  puts "PICTURE DATA FAIL: $text"
  exit 1
}

if {![file readable $odb_file]} { fail "no database at $odb_file" }

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# Usage and capacity of each global-routing cell on each routing layer, as
# the global router saved them.
if {$kind eq "congestion"} {
  read_db $odb_file
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} { fail "$odb_file holds no global-routing grid" }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
      lappend layers $layer
    }
  }
  set file [open $out_file w]
  puts $file "# global-routing cells of [$block getName] from $odb_file, in database units"
  set header {x0 y0 x1 y1}
  foreach layer $layers {
    set direction [string index [$layer getDirection] 0]
    lappend header [$layer getName]_${direction}_usage [$layer getName]_${direction}_capacity
  }
  puts $file [join $header ,]
  set used 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set row [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set sum 0
      foreach layer $layers {
        set usage [$grid getUsage $layer $i $j]
        lappend row $usage [$grid getCapacity $layer $i $j]
        set sum [expr {$sum + $usage}]
      }
      if {$sum > 0} { incr used }
      puts $file [join $row ,]
    }
  }
  close $file
  # A database saved before global routing has the grid but no usage.
  if {!$used} { fail "no routing usage in $odb_file" }
  puts "PICTURE DATA PASS: [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] cells, $used with usage, $out_file"
  exit 0
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# The nets and cells that carry the named clocks in one mode, found from the
# clock ports forward through every pin at which the timer sees one of them
# as a propagated clock, and ending at registers, SRAMs and lanes.
if {$kind ne "clock"} { fail "unknown kind $kind" }
set level  $::env(PICTURE_LEVEL)
set mode   $::env(PICTURE_MODE)
set clocks $::env(PICTURE_CLOCKS)

source flow/config/kit.tcl
suppress_message STA 1212
suppress_message STA 1111
foreach file [corner_libs slow] {
  read_liberty $file
}
read_liberty $sram_lib
if {$level eq "dvse_top"} {
  set lane_lib $::env(PICTURE_LANE_VIEWS)/dvse_lane_slow.lib
  if {![file readable $lane_lib]} { fail "no lane view at $lane_lib" }
  read_liberty $lane_lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc carried_clocks {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
          dict set found $clock 1
        }
      }
      $paths finish
    }
  }
  return [dict keys $found]
}

proc carries {pin} {
  foreach clock [carried_clocks $pin] {
    if {$clock in $::clocks} { return 1 }
  }
  return 0
}

set block [ord::get_db_block]
set nets  {}
set cells {}
set sinks 0
set queue {}
foreach clock $clocks {
  set clock_object [get_clocks -quiet $clock]
  if {![llength $clock_object]} { fail "no clock $clock in $mode" }
  foreach source [get_property $clock_object sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
}
if {![llength $queue]} { fail "the clocks $clocks have no port in $mode" }

while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    if {![carries $pin]} continue
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]]} {
      incr sinks
      continue
    }
    dict set cells [$inst getName] [$master getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
if {!$sinks} { fail "the clocks $clocks reach no register in $mode" }

set file [open $out_file w]
puts $file "# clock network of $clocks in $mode, [$block getName], from $odb_file"
# A net that only its driver touches has no wire to draw: it is named as
# unloaded, and the picture counts it apart.
set unloaded 0
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    puts $file "unloaded $name"
    puts "PICTURE DATA: clock net $name has a driver and no load"
    incr unloaded
  } else {
    puts $file "net $name"
  }
}
dict for {name master} $cells {
  puts $file "cell $name $master"
}
close $file
puts "PICTURE DATA PASS: $clocks in $mode, [dict size $nets] nets ($unloaded unloaded), [dict size $cells] cells, $sinks sinks, $out_file"
