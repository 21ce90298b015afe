# ============================================================================
# insertion_vt.tcl    SLVT twins on the clock buffers of the latest sinks
# ============================================================================
# A session of the top's routed repair (REPAIRS=insertion_vtN,
# flow/backend.mk) that comes after the last detailed routing and routes
# nothing, as flow/lane_input_vt.tcl.
#
# The specification bounds core_clk insertion at 600 ps to every register
# and SRAM clock pin (Dahlonega-VSE Specification, section 10), which
# scripts/flat_check.sh clocks reads as the late arrival with the mode's
# derates. In run r35 six CSR registers (u_csr.lane_select[0] to [5]) read
# 612.2 ps at SS, all behind one leaf copy of the clock repair's split
# (clkbuf_2_1_0__10766__eco_split_1) and the delay buffer ahead of it, each
# driving a long wire; every other sink of both levels read 598.0 ps or
# less.
#
# Here every top register or SRAM clock pin whose late arrival at the
# session's corner exceeds N ps is followed back through the buffers of
# its clock path, and the LVT and RVT buffers among them that clock at
# most 32 sinks take their SLVT twins, which share their outline and pins,
# one at a time from the pin back, until the pin reads N ps or less. The
# other sinks under such a buffer arrive a little earlier too; the larger
# branches keep their masters. In a flat reading of r35, the two buffers of
# the six registers' own branch swapped so took them from 612.2 to 598.8
# ps at SS and the hold from them at FF from +15.7 to +12.2 ps, with no
# other figure of the flat check moved. As in flow/lane_input_vt.tcl, the
# swaps are made again on an unextracted copy of the session's starting
# database, and that copy is written.

source $::env(FLOW_DIR)/session_load.tcl
if {![regexp {^insertion_vt([0-9]+)$} $repairs -> limit]} {
  error "insertion_vt.tcl: REPAIRS must be insertion_vtN, not $repairs"
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The outline and every pin shape of a master, in the master's frame
proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shape]
}

# Register and macro clock pins under a cell, through buffers
proc cone_sinks {cell_name} {
  set count 0
  set net [get_nets -of_objects [get_pins $cell_name/Y]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^BUF} [get_property $cell ref_name]] && [string match */A [get_full_name $load]]} {
      incr count [cone_sinks [get_full_name $cell]]
    } else {
      incr count
    }
  }
  return $count
}
set cone_limit 32

# Register and SRAM clock pins of the top over the limit
set over {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [late_arrival $pin]
  if {[string is double -strict $arrival] && $arrival > $limit} {
    dict set over $name $arrival
  }
}
puts "INSERTION VT $mode $corner: [dict size $over] clock pins over $limit ps"

# Each such pin, latest first, is followed back through the buffers of its
# clock path, and the LVT and RVT buffers that clock at most cone_limit
# sinks take their SLVT twins one at a time, nearest the pin first, until
# the pin's late arrival is N ps or less. A pin whose path has no such
# buffer left stays as it is.
set db      [ord::get_db]
set swapped {}
set kept    {}
proc path_buffers {pin} {
  set cells {}
  while {1} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      break
    }
    lappend cells [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $cells
}
foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $over] {
  set pin [get_pins $name]
  foreach cell_name [path_buffers $pin] {
    if {[late_arrival $pin] <= $limit} {
      break
    }
    if {[dict exists $swapped $cell_name] || [dict exists $kept $cell_name]} {
      continue
    }
    set inst   [[ord::get_db_block] findInst $cell_name]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
      continue
    }
    set sinks [cone_sinks $cell_name]
    if {$sinks > $cone_limit} {
      dict lappend kept $cell_name "$master_name: clocks $sinks sinks"
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [master_shape $master] ne [master_shape $twin]} {
      dict lappend kept $cell_name "$master_name: no SLVT twin of the same outline and pins"
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $twin]} {
      error "insertion_vt.tcl: swapMaster failed on $cell_name"
    }
    $inst setDoNotTouch $held
    dict set swapped $cell_name "$master_name -> [$twin getName], $sinks sinks"
  }
}

# The wires are unchanged, so the extraction read at loading stands.
read_spef $spef
dict for {name arrival} $over {
  puts [format "  %s: late arrival %.2f ps -> %.2f ps" $name $arrival [late_arrival [get_pins $name]]]
}
dict for {cell change} $swapped {
  puts "  swapped: $cell $change"
}
dict for {cell reasons} $kept {
  puts "  kept: $cell [join $reasons {; }]"
}
set still 0
dict for {name arrival} $over {
  if {[late_arrival [get_pins $name]] > $limit} { incr still }
}
puts [format "INSERTION VT %s %s: %d clock pins over %s ps, %d buffers swapped, %d pins still over" \
  $mode $corner [dict size $over] $limit [dict size $swapped] $still]
report_worst_slack -max
report_worst_slack -min

# The same swaps on an unextracted copy of the starting database
set copy_db [odb::dbDatabase_create]
odb::read_db $copy_db $out_dir/$::env(FROM).odb
set copy_block [[$copy_db getChip] getBlock]
dict for {cell change} $swapped {
  set inst   [$copy_block findInst $cell]
  set master [$copy_db findMaster [lindex [split $change ,] 0 end]]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "insertion_vt.tcl: $cell or its twin missing in the unextracted copy"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "insertion_vt.tcl: $cell could not take its twin in the unextracted copy"
  }
  $inst setDoNotTouch $held
}
set to_odb $out_dir/$::env(TO).odb
file delete -force $to_odb
odb::write_db $copy_db $to_odb
if {![file exists $to_odb] || [file size $to_odb] == 0} {
  error "insertion_vt.tcl: $to_odb not written"
}
puts "INSERTION VT: [dict size $swapped] swaps written on the unextracted copy, $to_odb"
