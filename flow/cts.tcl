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

set block      [ord::get_db_block]
set trunk_nets {}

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
foreach inst [clock_path_insts] {
  if {[regexp {^(.*_ASAP7_75t_)(R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    set master [[ord::get_db] findMaster ${base}$primary_vt]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "Clock path cells in the tree's flavour: $swapped"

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

# Hardened blocks get a trunk of their own from each root, so that their
# clock pins are not padded to the top's registers. The builder would
# otherwise delay every top register by the blocks' own insertion delay and
# then the blocks by the top's tree.
set trunk_roots {}
estimate_parasitics -placement
foreach {trunk pattern} $clock_block_trunks {
  set loads [lmap pin [get_pins $pattern] {get_full_name $pin}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -buffer_name ${trunk}_root -net_name $trunk]
  set buffer_name [get_full_name $buffer]
  set trunk_inst  [$block findInst $buffer_name]
  dict set trunk_nets $trunk [[$trunk_inst findITerm Y] getNet]
  lappend trunk_roots $trunk $buffer_name/Y

  # The trunk comes off its root while the trees are built, since the
  # builder would otherwise walk through it and pad the root's registers to
  # the blocks' insertion delay.
  set iterm [$trunk_inst findITerm A]
  lappend mux_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
  puts "Trunk $trunk at $buffer_name for [llength $loads] pins"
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span -repair_clock_nets

foreach entry $mux_pins {
  lassign $entry iterm net
  $iterm connect $net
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
if {[llength $build_roots]} {
  delete_clock -all
}
read_mode_sdc $timing_mode
set_backend_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary $clock_balance_groups

# Each early group gets a chain of delay buffers on the named net until its
# registers' mean arrival meets the later group's. A trunk is named by its
# name in the settings.
set keep [concat $clock_mux_pins [lmap {trunk pin} $trunk_roots {string map {/Y /A} $pin}]]
foreach {early late net} $clock_balance {
  if {[dict exists $trunk_nets $net]} {
    set net [[dict get $trunk_nets $net] getName]
  }
  balance_root $early $late $net $keep
}
detailed_placement
estimate_parasitics -placement
report_clock_tree_summary $clock_balance_groups

# ----------------------------------------------------------------------------
# Post-tree timing
# ----------------------------------------------------------------------------
read_mode_sdc $timing_mode
set_backend_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
