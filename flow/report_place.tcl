source $::env(FLOW_DIR)/check_supply.tcl

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_design_area >> $report
