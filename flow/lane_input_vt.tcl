# ============================================================================
# lane_input_vt.tcl    SLVT twins on the top's short paths into the lanes
# ============================================================================
# A session of the top's routed repair (REPAIRS=lane_input_vtN,
# flow/backend.mk) that comes after the last detailed routing and routes
# nothing.
#
# The lane's timing view holds each input's setup check as one value at
# the view's input slew, and the top's reading of a lane input reads that
# value; flat, the lane's own register checks the path at the slew that the
# lane's input buffers pass on, and its clock at the lane pin arrives a few
# picoseconds off the view's. Run r34 read datapath_reset into lane 0's
# fail record (vec_rst) at -3.4 ps flat at SS, 7.4 to 7.5 ps below the
# top's own reading on the same wires, with every other flat path met.
#
# Here every lane input whose setup slack in the session's reading is under
# N ps has the LVT and RVT cells of its worst path in the top swapped to
# their SLVT twins. The kit's three flavours of a cell share their outline
# and pin shapes, which the session checks for each swap, so the routed
# wires stay as they are and no routing follows. Registers, clock cells and
# the lanes are left alone. Hold on these paths is checked at FF by sign-off
# and by the flat check.
#
# The session's extraction rewrites the wires of the database that it
# times as ordered paths and drops the detailed router's patches; the
# other sessions' wires go at the last routing anyway, but nothing is
# routed after this one (its first run lost 13,485 M2 patches at stacked
# M1-M3 vias, and sign-off's DRC found V1 short of its M2 enclosure at each,
# run r35). The swaps are therefore made again on a second copy of the
# session's starting database, read with odb alone and never extracted,
# and that copy is written.

source $::env(FLOW_DIR)/session_load.tcl
if {![regexp {^lane_input_vt([0-9]+)$} $repairs -> margin]} {
  error "lane_input_vt.tcl: REPAIRS must be lane_input_vtN, not $repairs"
}

puts "LANE INPUT VT $mode $corner before: margin $margin ps"
report_worst_slack -max
report_worst_slack -min

# The outline and every pin shape of two masters, in the master's frame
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

proc pin_setup {pin} {
  return [get_property $pin slack_max]
}

# Lane inputs under the margin, with their worst paths' top cells
set short {}
foreach pin [get_pins -quiet u_lane_*/*] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]} {
    continue
  }
  set slack [pin_setup $pin]
  if {![string is double -strict $slack] || $slack >= $margin} {
    continue
  }
  dict set short [get_full_name $pin] $slack
}
puts "LANE INPUT VT: [dict size $short] lane inputs under $margin ps"

set db       [ord::get_db]
set swapped  {}
set kept     {}
dict for {name slack} $short {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell] || [get_full_name $cell] in $cells} {
      continue
    }
    lappend cells [get_full_name $cell]
  }
  set count 0
  foreach cell_name $cells {
    set inst [[ord::get_db_block] findInst $cell_name]
    # The lanes, registers and clock cells keep their masters.
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base flavour]
        || [regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} $master_name]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict lappend kept $cell_name "$master_name: dont_touch"
      continue
    }
    set is_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set is_clock 1 }
    }
    if {$is_clock} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      dict lappend kept $cell_name "$master_name: no SLVT twin"
      continue
    }
    if {[master_shape $master] ne [master_shape $twin]} {
      dict lappend kept $cell_name "$master_name: SLVT twin differs in outline or pins"
      continue
    }
    if {![$inst swapMaster $twin]} {
      error "lane_input_vt.tcl: swapMaster failed on $cell_name"
    }
    dict set swapped $cell_name "$master_name -> [$twin getName]"
    incr count
  }
  puts [format "  %s: setup %.2f ps, %d cells swapped" $name $slack $count]
}

# The wires are unchanged, so the extraction read at loading stands.
read_spef $spef

# The same swaps on an unextracted copy of the starting database
set copy_db [odb::dbDatabase_create]
odb::read_db $copy_db $out_dir/$::env(FROM).odb
set copy_block [[$copy_db getChip] getBlock]
dict for {cell change} $swapped {
  set inst   [$copy_block findInst $cell]
  set master [$copy_db findMaster [lindex $change end]]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "lane_input_vt.tcl: $cell could not take [lindex $change end] in the unextracted copy"
  }
}
dict for {name slack} $short {
  puts [format "  %s: setup %.2f ps -> %.2f ps" $name $slack [pin_setup [get_pins $name]]]
}
dict for {cell change} $swapped {
  puts "  swapped: $cell $change"
}
dict for {cell reasons} $kept {
  puts "  kept: $cell [join $reasons {; }]"
}
puts [format "LANE INPUT VT %s %s: %d lane inputs under %s ps, %d cells swapped" \
  $mode $corner [dict size $short] $margin [dict size $swapped]]
report_worst_slack -max
report_worst_slack -min
set to_odb $out_dir/$::env(TO).odb
file delete -force $to_odb
odb::write_db $copy_db $to_odb
if {![file exists $to_odb] || [file size $to_odb] == 0} {
  error "lane_input_vt.tcl: $to_odb not written"
}
puts "LANE INPUT VT: [dict size $swapped] swaps written on the unextracted copy, $to_odb"
