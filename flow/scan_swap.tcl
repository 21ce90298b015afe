# ============================================================================
# scan_swap.tcl    Replace flops by their scan twins
# ============================================================================

# The twins have more pins than the flops, so each flop is rebuilt as a
# new instance under its own name rather than resized in place.
set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set swapped      0
set kept         {}

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set cell   [regsub {_ASAP7_75t_.*$} $master ""]
  if {![dict exists $scan_twins $cell]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set suffix [regsub {^.*_ASAP7_75t_} $master ""]
  set twin   [[ord::get_db] findMaster [dict get $scan_twins $cell]_ASAP7_75t_$suffix]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan flops: $swapped swapped, [llength $kept] kept out of scan"
foreach name $kept {
  puts "  not scanned: $name"
}
