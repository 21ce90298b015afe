# ==============================================================================
# flat_timing.tcl    Setup and hold of top and lanes linked flat
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  item [expr {$worst >= 0.0}] $check/$label [format "WNS %8.1f ps   TNS %10.1f ps" $worst $total]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$mode.$corner.$check.rpt
}

note "paths in $report_dir/$mode.$corner.{setup,hold}.rpt"

puts "FLAT $label [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
