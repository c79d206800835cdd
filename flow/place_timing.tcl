# Placed timing
# Setup at the slow corner and hold at both, with placement parasitics and ideal clocks.
set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -scenes {slow fast} -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report
