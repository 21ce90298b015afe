# ============================================================================
# backend_report.tcl    Timing and clock tree of one mode at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend_common.tcl

# One corner is loaded, as at sign-off, so no clock mixes corners.
set mode   $::env(MODE)
set corner $::env(CORNER)
set session_corner $corner
set stage  $::env(STAGE)
load_checkpoint $stage.odb $corner
set ::clock_tree_built 1
read_mode_sdc $mode
set_backend_parasitics
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $out_dir/final.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Summary line
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set line [format "%-18s %-9s %-5s setup %8.1f %9.1f  hold %8.1f %9.1f" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $line
file mkdir $out_dir/reports
set file [open $out_dir/reports/backend.summary a]
puts $file $line
close $file

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------
set report $out_dir/reports/backend.$stage.$mode.$corner.rpt
set file [open $report w]
puts $file $line
puts $file [join [clock_tree_summary $clock_balance_groups] "\n"]
close $file
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
