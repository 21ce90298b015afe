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
proc mode_sdc {mode} {
  return $::env(SDC_DIR)/$::design.$mode.sdc
}

proc read_mode_sdc {mode} {
  set sdc [mode_sdc $mode]
  puts "Constraints for $mode: $sdc"
  read_sdc $sdc
  source $::rc_script
}

# The placement stages leave the test ports free, so that the resizer buffers
# the scan enable, test mode and chain head nets like any other net. The mode
# SDCs hold them at 0, and the repair skips nets held at a constant.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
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

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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

# Positions are in microns. Each pin goes to the nearest track of the
# vertical pin layer, on the die edge.
proc place_edge_pin {name x y} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::pin_layer_vertical]
  set grid  [[[ord::get_db_block] findTrackGrid $layer] getGridX]
  set first [lindex $grid 0]
  set step  [expr {[lindex $grid 1] - $first}]
  set x     [microns [expr {$first + round(($x * $dbu - $first) / double($step)) * $step}]]
  set width [microns [$layer getWidth]]
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] \
    -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}

proc spread_pins {names y x_from x_to} {
  set step [expr {($x_to - $x_from) / ([llength $names] + 1)}]
  set x    $x_from
  foreach name $names {
    set x [expr {$x + $step}]
    place_edge_pin $name $x $y
  }
}
