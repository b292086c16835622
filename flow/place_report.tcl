# timing after global placement, at the slow corner
set report $::env(REPORTS_DIR)/3_global_place_timing.rpt
set channel [open $report w]
puts $channel "setup wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $channel "hold wns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns >> $report
report_wns >> $report
