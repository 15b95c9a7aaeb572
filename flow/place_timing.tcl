# TIMING AFTER GLOBAL PLACEMENT
# Named after the step that sources this file
set report $::env(REPORTS_DIR)/[expr {[info exists ::place_timing_report] ? $::place_timing_report : "3_3_place_gp_timing.rpt"}]
set summary [open $report w]
foreach corner {slow fast} {
  puts $summary [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
puts [exec head -2 $report]
