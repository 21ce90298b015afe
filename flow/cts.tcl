# ============================================================================
# cts.tcl    Clock tree, root balance and post-tree setup repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

load_checkpoint 4_place.odb $corners
read_mode_sdc $timing_mode
set_backend_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]

# A mux pin goes back on the net that it came off, unless a trunk serves
# that net (clock_trunks.tcl).
proc clock_pin_net {net iterm} {
  return $net
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off the net here
# and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held back: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------
# The wrappers' gates on the clock path come from synthesis in the regular
# flavour. They take the tree's flavour, which shortens insertion delay.
set swapped 0
set clock_path [clock_path_insts]
foreach inst $clock_path {
  if {[regexp {^(.*_ASAP7_75t_)(R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    set master [[ord::get_db] findMaster ${base}$primary_vt]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "Clock path cells in the tree's flavour: $swapped"

# Clock gate sizes
set resized 0
foreach inst $clock_path {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(\w+)$} $master -> size flavour]
      && [dict exists $clock_gate_upsize $size]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_gate_upsize $size]_ASAP7_75t_$flavour]
    incr resized
  }
}
foreach {name size} $clock_gate_sizes {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$primary_vt]
  incr resized
}
puts "Clock gates resized: $resized"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder stops at a net with one sink, so it can't reach through a
# clock mux, and it balances each clock root on its own. The mux pins are
# therefore taken off the port nets while the trees are built, the mux output
# becomes the root of the lane clock's tree through its generated clock, and
# the roots are balanced against each other afterwards.
set mux_pins {}
foreach name $clock_mux_pins {
  set iterm [[ord::get_db_block] findITerm $name]
  lappend mux_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# The builder puts clock gates on a tree of their own, three buffers deep,
# ahead of the registers' tree. A gate named as a root therefore comes off
# its net while the trees are built, with a build clock at its output, and
# goes back on that net afterwards, ahead of the net's tree.
set root_gates {}
foreach name $clock_root_gates {
  set iterm [[ord::get_db_block] findITerm $name/CLK]
  lappend root_gates [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Hardened blocks get trunks of their own, built after the trees (see
# clock_trunks.tcl): their clock pins come off the nets here, so the builder
# neither pads the top's registers to the blocks' insertion delay nor
# buffers the blocks' pins again.
set trunk_roots {}
if {[llength $clock_trunks]} {
  source $::env(FLOW_DIR)/clock_trunks.tcl
  hold_back_trunk_sinks
}

# A clock whose port feeds a single test clock mux would stop the builder at
# that one-sink net, so for the build the clocks are defined at the roots
# named in the settings (empty for a level without test muxes).
set build_roots [concat $clock_tree_roots $trunk_roots]
if {[llength $build_roots]} {
  delete_clock -all
  foreach {name pin} $build_roots {
    create_clock -name $name -period 1000 [get_pins $pin]
  }
}

# Root gate build clocks
foreach name $clock_root_gates {
  create_clock -name [regsub -all {[^A-Za-z0-9_]} $name _] -period 1000 [get_pins $name/GCLK]
}

# The tree builder moves the cell that drives a clock root to the middle of
# its sinks, which would take the test clock muxes away from the ports and
# the lane mux's output gate away from its legs. The clock path cells are
# therefore fixed while the trees are built.
foreach inst $clock_path {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span -repair_clock_nets

foreach inst $clock_path {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Trunks and mux pins
# ----------------------------------------------------------------------------
set keep [lmap entry $mux_pins {[lindex $entry 0] getName}]
if {[llength $clock_trunks]} {
  lappend keep {*}[build_clock_trunks]
}
foreach entry $mux_pins {
  lassign $entry iterm net
  $iterm connect [clock_pin_net $net $iterm]
}

# The root gates and the trees' roots share one root buffer, because the
# net's own driver (the lane mux's OR gate) cannot drive the trunk to them.
# It is placed halfway between that driver and the middle of its loads, to
# keep the slew on both halves of the trunk within the limit.
foreach entry $root_gates {
  lassign $entry iterm net
  $iterm connect $net
  lappend keep [$iterm getName]
}
foreach net [lsort -unique [lmap entry $root_gates {lindex $entry 1}]] {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$iterm isOutputSignal]} {
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set location [list [microns [expr {($driver_x + $x / $count) / 2}]] \
                     [microns [expr {($driver_y + $y / $count) / 2}]]]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_gate_root_buffer -net [get_nets [$net getName]] \
    -location $location -buffer_name gate_root_buffer -net_name gate_root
  puts "Root buffer of [$net getName] at $location"
}

# Registers that hang on a port net (the mux enable flops) get a clock
# buffer of their own, so a tree cell stands between port and register.
if {[llength $clock_mux_flop_pins]} {
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_mux_flop_buffer -load_pins $clock_mux_flop_pins \
    -buffer_name mux_flop_clock_buffer -net_name mux_flop_clock
  lappend keep mux_flop_clock_buffer/A
}

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set parent [hang_on_tree $iterm $root_name]
  puts "[[$iterm getInst] getName]/clk below [$parent getName]"
}
if {[llength $sram_clocks]} {
  global_connect
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Root balance
# ----------------------------------------------------------------------------
# Port delays count from the mean register arrival, which exists only now,
# so the mode's constraints are read again.
set ::clock_tree_built 1
if {[llength $build_roots] || [llength $clock_root_gates]} {
  delete_clock -all
}
read_mode_sdc $timing_mode
set_backend_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary $clock_balance_groups

# A root gate's registers are balanced first against the rest of their
# clock. Each early group then gets a chain of delay buffers on the named
# net until its registers' mean arrival meets the later group's. A trunk is
# named by its name in the settings.
foreach name $clock_root_gates {
  balance_gate $name $keep
}

foreach {early late net} $clock_balance {
  balance_root $early $late $net $keep
}
detailed_placement
estimate_parasitics -placement
report_clock_tree_summary $clock_balance_groups

# A level may add its own steps to the tree here.
set level_clock_script $::env(FLOW_DIR)/$design.clock.tcl
if {[file exists $level_clock_script]} {
  source $level_clock_script
}

# ----------------------------------------------------------------------------
# Post-tree timing
# ----------------------------------------------------------------------------
read_mode_sdc $timing_mode
set_backend_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's cells keep their flavour and size through every later repair.
# Which clock drivers are held is set by level, because a held clock gate
# also stops the repair from buffering its enable net.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $clock_held_cells [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Hold is repaired afterwards, one mode a session.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_tree_summary $clock_balance_groups
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 5_1_cts.odb
