# ============================================================================
# common.tcl    Settings and views shared by the OpenROAD stages
# ============================================================================

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
source $::env(FLOW_DIR)/config/kit.tcl
source $::env(FLOW_DIR)/config/$design.tcl
set_thread_count $::env(THREADS)

# The kit's slow and fast views disagree on a few arcs of output pins.
suppress_message STA 1212
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------
# Hardened blocks come from the views directory of the level they belong to.
proc block_views {} {
  set views {}
  if {[info exists ::env(BLOCK_VIEWS)]} {
    set views $::env(BLOCK_VIEWS)
  }
  return $views
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach view_dir [block_views] {
    foreach lef [glob -nocomplain $view_dir/*.lef] {
      read_lef $lef
    }
  }
}

proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach lib [corner_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $::sram_lib
    foreach view_dir [block_views] {
      foreach lib [glob -nocomplain $view_dir/*_$corner.lib] {
        read_liberty {*}$corner_args $lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC from constraints/ is used once it exists, and a run-time
# stand-in from the build area until then.
proc mode_sdc {mode} {
  set committed $::env(SDC_DIR)/$::design.$mode.sdc
  if {[file exists $committed]} {
    return $committed
  }
  return $::out_dir/fallback.$mode.sdc
}

proc read_mode_sdc {mode} {
  set sdc [mode_sdc $mode]
  puts "Constraints for $mode: $sdc"
  read_sdc $sdc
  source $::rc_script
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_checkpoint {name corners} {
  read_timing_views $corners
  read_db $::out_dir/$name
}

proc save_checkpoint {name} {
  write_db $::out_dir/$name
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus_bits {name} {
  set single {}
  set bits   {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      set single $bterm_name
    } elseif {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base bit] && $base eq $name} {
      lappend bits [list $bterm_name $bit]
    }
  }
  if {$single ne ""} {
    return [list $single]
  }
  return [lmap entry [lsort -integer -index 1 $bits] {lindex $entry 0}]
}

proc place_edge_pin {name x y} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set layer  [[ord::get_db_tech] findLayer $::pin_layer_vertical]
  set track  [[ord::get_db_block] findTrackGrid $layer]
  set grid   [$track getGridX]
  set first  [lindex $grid 0]
  set step   [expr {[lindex $grid 1] - $first}]
  set x      [expr {($first + round(($x * $dbu - $first) / double($step)) * $step) / double($dbu)}]
  set width  [expr {[$layer getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x [expr {$y / double($dbu)}]] \
    -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}

# Pins are spread evenly between two x positions (database units), in order.
proc spread_pins {names y x_from x_to} {
  set span [expr {($x_to - $x_from) / double([llength $names] + 1) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 1
  foreach name $names {
    place_edge_pin $name [expr {$x_from / double([[ord::get_db_block] getDbUnitsPerMicron]) + $index * $span}] $y
    incr index
  }
}
