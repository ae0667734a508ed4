# PLACED SETUP AT THE SLOW CORNER
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
