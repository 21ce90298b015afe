# ==============================================================================
# flat_load.tcl    Top and lanes linked flat for one mode and corner
# ==============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set label       $mode/$corner
set lane_count  8
set failures    {}

proc item {passed name detail} {
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { lappend ::failures $name }
  puts [format "%-4s  %-30s  %s" $status $name $detail]
  return $passed
}

proc note {text} {
  puts [format "%-4s  %-30s  %s" note "" $text]
}

proc stop {} {
  puts "FLAT $::label FAIL: [join $::failures {, }]"
  exit 1
}

# ------------------------------------------------------------------------------
# Input files
# ------------------------------------------------------------------------------
set inputs [dict create \
  top_netlist  $::env(FLAT_TOP_NETLIST) \
  top_spef     $::env(FLAT_TOP_SPEF) \
  lane_netlist $::env(FLAT_LANE_NETLIST) \
  lane_spef    $::env(FLAT_LANE_SPEF) \
  sdc          constraints/dvse_top.$mode.sdc]
set missing {}
dict for {key path} $inputs {
  if {![file readable $path] || [file size $path] == 0} { lappend missing "$key ($path)" }
}
if {![item [expr {![llength $missing]}] inputs/$label \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "all files present"}]]} stop

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
source flow/config/kit.tcl
foreach file [corner_libs $corner] {
  read_liberty $file
}

# The SRAM has a typical view only, and the mode SDC derates it by 10%.
read_liberty $sram_lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The lane's own netlist replaces its timing view, so no lane Liberty is read.
read_verilog [dict get $inputs lane_netlist]
read_verilog [dict get $inputs top_netlist]
sta::redirect_string_begin
set linked [expr {![catch {link_design dvse_top} message] && $message}]
set link_messages [sta::redirect_string_end]
if {![item $linked link/$label [expr {$linked ? "dvse_top linked" : "link failed: $message"}]]} stop

# Tap and filler cells have no Liberty and are linked as empty black boxes.
# Any other unknown module, or one with connections, fails the run.
set unknown [lsort -unique [regexp -all -inline -line {module \S+ not found} $link_messages]]
set unlinked {}
set physical 0
foreach {phrase} $unknown {
  set module [lindex $phrase 1]
  set cells [get_cells -hierarchical -filter "ref_name == $module"]
  if {[llength [get_pins -quiet -of_objects $cells]]} {
    lappend unlinked $module
  } else {
    incr physical [llength $cells]
  }
}
if {![item [expr {![llength $unlinked]}] cells/$label \
  "[llength $unlinked] unlinked modules with connections[expr {[llength $unlinked] ? ": [join $unlinked {, }]" : ""}], $physical physical-only cells"]} stop

set lanes {}
for {set i 0} {$i < $lane_count} {incr i} {
  set lane [get_cells -quiet u_lane_$i]
  if {[llength $lane] && [get_property $lane ref_name] eq "dvse_lane"
      && [get_property $lane is_hierarchical]} {
    lappend lanes u_lane_$i
  }
}
if {![item [expr {[llength $lanes] == $lane_count}] lanes/$label \
  "[llength $lanes] of $lane_count lane instances linked to the dvse_lane netlist"]} stop

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The top SPEF must be read before the lanes'. A lane read with -path adds
# its part of a boundary net to the network that the top's part opened on
# the top net, and a top read after the lanes would clear those parts again.
# The reader only warns on a name that it cannot place, so its messages are
# captured and any such name fails the run.
sta::redirect_string_begin
set spef_error [catch {
  read_spef [dict get $inputs top_spef]
  foreach lane $lanes {
    read_spef -path $lane [dict get $inputs lane_spef]
  }
} spef_message]
set spef_messages [sta::redirect_string_end]
item [expr {!$spef_error}] spef_read/$label [expr {$spef_error ? "read failed: $spef_message" : "lane SPEF on $lane_count instances, top SPEF"}]
set unplaced [regexp -all -line {^Warning.*not found} $spef_messages]
item [expr {$unplaced == 0}] spef_names/$label "$unplaced SPEF names not found in the netlists"
if {$unplaced} {
  foreach line [lrange [regexp -all -inline -line {^Warning.*not found.*$} $spef_messages] 0 4] {
    note $line
  }
}

proc driver_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [sta::get_port_pin [get_ports -quiet $name]] }
  return $pin
}

proc has_load {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set found 1; break }
  }
  $edges finish
  return $found
}

proc level_of {name} {
  return [expr {[regexp {^(u_lane_\d+)/} $name -> lane] ? $lane : "top"}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver with no load is left out by the extractor and times nothing.
set loaded_unannotated {}
set partial {}
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated} $line]} { set section partial; continue }
  if {[regexp {unannotated drivers} $line]} { set section none_at_all; continue }
  if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
  if {$section eq "none_at_all" && [has_load [driver_pin $name]]} { lappend loaded_unannotated $name }
  if {$section eq "partial"} {
    if {[string length $indent] == 1} { set driver $name } else { dict lappend partial $driver $name }
  }
}
item [expr {![llength $loaded_unannotated]}] annotated/$label \
  "[llength $loaded_unannotated] loaded nets without parasitics[expr {[llength $loaded_unannotated] ? ", first [lindex $loaded_unannotated 0]" : ""}]"

# A net that crosses a lane boundary has its wire in both SPEF files. Where
# either part is missing, the report lists the loads that the driver's wire
# does not reach.
set boundary {}
set inside {}
dict for {driver loads} $partial {
  set crossing 1
  foreach load $loads {
    if {[level_of $load] eq [level_of $driver]} { set crossing 0 }
  }
  if {$crossing} { lappend boundary $driver } else { lappend inside $driver }
}
item [expr {![dict size $partial]}] partial/$label \
  "[llength $inside] nets missing loads within one level, [llength $boundary] missing a side at a lane boundary"
foreach driver [lrange [concat $inside $boundary] 0 4] { note "missing loads: $driver -> [lrange [dict get $partial $driver] 0 2]" }

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
# The top SDC disables arcs of the lane timing view, which does not exist
# flat. Only those calls, whose object list came back empty from the lane
# view query, are skipped; the lanes' own exceptions below replace them.
set lane_view_arcs {}
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing {args} {
  if {[info exists ::lane_view] && $::lane_view eq "" && [lindex $args end] eq ""} {
    lappend ::lane_view_arcs [lrange $args 0 end-1]
    return
  }
  sdc_set_disable_timing {*}$args
}

# Each lane mux gets lane_clk, defined exactly as the top's sel_clk, as soon
# as sel_clk exists. It must precede the port delays, whose reference pin is
# chosen among the registers of each clock.
set lane_clock_master ""
proc add_lane_clock {command code result operation} {
  set words [lrange $command 1 end]
  set name_at [lsearch -exact $words -name]
  if {$code != 0 || $name_at < 0 || [lindex $words $name_at+1] ne "sel_clk"} return
  lset words $name_at+1 lane_clk
  lset words end [get_pins u_lane_*/u_clock_mux.u_output_gate/Y]
  set ::lane_clock_master [lindex $words [lsearch -exact $words -master_clock]+1]
  create_generated_clock {*}$words
}
trace add execution create_generated_clock leave add_lane_clock

set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {source [dict get $inputs sdc]} sdc_message]
set sdc_messages [sta::redirect_string_end]

trace remove execution create_generated_clock leave add_lane_clock
rename set_disable_timing ""
rename sdc_set_disable_timing set_disable_timing

# Two kinds of warning are expected: the lane view's cell, which does not
# exist flat, and the top's bound on the lane mux controls, which names the
# lanes' clock_select and clock_force pins as endpoints; flat, they are
# hierarchical pins, and the lane exceptions below bound every path through
# them by the same period instead.
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_messages]
set unexpected [lsearch -all -inline -not -regexp $sdc_warnings {cell '(\*/)?dvse_lane' not found}]
set unexpected [lsearch -all -inline -not -regexp $unexpected \
  {^Warning 1551: \S+ line \d+, 'u_lane_\d+/clock_(select|force)' is not a valid endpoint\.$}]
item [expr {!$sdc_error && ![llength $unexpected]}] sdc/$label \
  [expr {$sdc_error ? "error: $sdc_message" : "[llength $unexpected] unexpected warnings"}]
foreach line [lrange $unexpected 0 4] { note $line }
note "lane view arcs skipped (no lane view flat): [llength $lane_view_arcs]"

set lane_clock [get_clocks -quiet lane_clk]
set lane_sources [expr {[llength $lane_clock] ? [llength [get_property $lane_clock sources]] : 0}]
if {![item [expr {$lane_sources == $lane_count}] lane_clock/$label \
  "lane_clk on $lane_sources lane mux outputs, master $lane_clock_master"]} stop

# ------------------------------------------------------------------------------
# Lane exceptions
# ------------------------------------------------------------------------------
# The lane SDC's own clock stops and exceptions, on every lane instance. Its
# port-based ones go through the lane's pins.
sta::redirect_string_begin
set master_period [get_property [get_clocks $lane_clock_master] period]

# Setup uncertainty as sel_clk's in the mode SDC
set lane_setup_uncertainty [dict get {lockstep 26.67 freerun 37.5 shift 300.0} $mode]
set_clock_uncertainty -setup $lane_setup_uncertainty $lane_clock

# Lane mux controls and raw resets reach the mux flops without a clock of
# their own, so each path is bounded by one period and has no hold check.
set mux_inputs [get_pins {u_lane_*/core_rst_n u_lane_*/pin_rst_n u_lane_*/clock_select u_lane_*/clock_force}]
set mux_done   [get_pins u_lane_*/clock_select_done]
set_max_delay $master_period -ignore_clock_latency -through $mux_inputs
set_false_path -hold -through $mux_inputs
set_max_delay $master_period -ignore_clock_latency -through $mux_done
set_false_path -hold -through $mux_done

if {$mode ne "shift"} {
  set core_period [get_property [get_clocks core_clk] period]

  # Deselected leg of every lane mux
  set closed_leg [dict get {lockstep {pin_clk u_leg_1_gate} freerun {core_clk u_leg_0_gate}} $mode]
  set_sense -type clock -stop_propagation -clocks [get_clocks [lindex $closed_leg 0]] \
    [get_pins u_lane_*/u_clock_mux.[lindex $closed_leg 1]/Y]

  # Each leg's first enable stage reads the other leg's enable flop.
  set leg_0_request [get_pins u_lane_*/u_clock_mux.u_leg_0_sync/D]
  set leg_1_request [get_pins u_lane_*/u_clock_mux.u_leg_1_sync/D]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks pin_clk]  -to $leg_0_request
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $leg_1_request
  set_false_path -hold -from [get_clocks pin_clk]  -to $leg_0_request
  set_false_path -hold -from [get_clocks core_clk] -to $leg_1_request
}

if {$mode eq "shift"} {
  # In shift both clock pins of each lane carry scan_clk, from the top's
  # core and pin trunks, which part at the test clock muxes: each leg's
  # enable flop reaches the other leg's first stage from the other trunk,
  # with both trunks' derates and no common path (run r32: hold -22.1 ps at
  # FF, 11 to 22 ps of the trunks' mean gap and some 30 ps of derates). The
  # lane's own shift constraints time these paths with both pins at one
  # arrival. Flat, they have no hold check: scan_mode holds leg 0 open and
  # leg 1 closed, and scripts/mux_scan_proof.sh proves that the mux output
  # is then clock_0 for every state of the four enable flops, so what a
  # first stage captures, on time or an edge early, cannot reach lane_clk.
  # Their setup stays timed.
  set_false_path -hold -from [get_cells u_lane_*/u_clock_mux.u_leg_1_enable] \
    -to [get_pins u_lane_*/u_clock_mux.u_leg_0_sync/D]
  set_false_path -hold -from [get_cells u_lane_*/u_clock_mux.u_leg_0_enable] \
    -to [get_pins u_lane_*/u_clock_mux.u_leg_1_sync/D]
}

if {$mode eq "freerun"} {
  # FIFO words are read only after their push has passed the Gray synchronizer.
  set fifo_words [get_cells u_lane_*/u_vector_fifo.g_row*.word*]
  set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $lane_clock
  set_false_path -hold -from $fifo_words -to $lane_clock

  # Record FIFO pointers in Gray code
  set write_pointer_sync [get_cells u_lane_*/u_fail_record.u_write_pointer_sync.stage*]
  set read_pointer_sync  [get_cells u_lane_*/u_fail_record.u_read_pointer_sync.stage*]
  set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to $write_pointer_sync
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
  set_false_path -hold -from $lane_clock -to $write_pointer_sync
  set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

  # Record words are read once the synchronized pointer shows them.
  set record_words [get_cells u_lane_*/u_fail_record.g_row*.word*]
  set_max_delay $core_period -ignore_clock_latency -from $record_words -to [get_clocks core_clk]
  set_false_path -hold -from $record_words -to [get_clocks core_clk]

  # Register handshake toggles and the fields held across them
  set request_sync     [get_cells u_lane_*/u_lane_csr.u_request_sync.stage*]
  set acknowledge_sync [get_cells u_lane_*/u_lane_csr.u_acknowledge_sync.stage*]
  set access_fields    [get_cells u_lane_*/u_lane_csr.access_*]
  set read_data        [get_cells u_lane_*/u_lane_csr.read_data*]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
  set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to $acknowledge_sync
  set_max_delay $core_period -ignore_clock_latency -from $access_fields -to $lane_clock
  set_max_delay $core_period -ignore_clock_latency -from $read_data -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $request_sync
  set_false_path -hold -from $lane_clock -to $acknowledge_sync
  set_false_path -hold -from $access_fields -to $lane_clock
  set_false_path -hold -from $read_data -to [get_clocks core_clk]

  # lane_rst is watched on the core side through a synchronizer.
  set lane_reset_sync [get_cells u_lane_*/u_lane_csr.u_lane_reset_sync.stage*]
  set_max_delay $core_period -ignore_clock_latency -through [get_pins u_lane_*/lane_rst] -to $lane_reset_sync
  set_false_path -hold -through [get_pins u_lane_*/lane_rst] -to $lane_reset_sync
}

set lane_messages [sta::redirect_string_end]
set lane_warnings [regexp -all -inline -line {^Warning.*$} $lane_messages]
item [expr {![llength $lane_warnings]}] lane_exceptions/$label "[llength $lane_warnings] warnings"
foreach line [lrange $lane_warnings 0 4] { note $line }

set_propagated_clock [all_clocks]
