# ============================================================================
# report_timing.tcl    Setup at the slow corner in one mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner is loaded, as at sign-off, so no clock mixes corners.
set mode $::env(MODE)
load_checkpoint 4_place.odb slow
read_mode_sdc $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report $out_dir/reports/timing.$mode.rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file [format "mode %s  wns %.1f ps  tns %.1f ps  sdc %s" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [mode_sdc $mode]]
close $file

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------
report_checks -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report

# ----------------------------------------------------------------------------
# Register to register, by clock
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
    -endpoint_path_count 1 -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {fanout capacitance slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report
