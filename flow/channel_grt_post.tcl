# Clock tree and slack on the global routes, after their repair

source $::env(CHANNEL_FLOW_DIR)/clock_report.tcl
report_clock_tree $::env(REPORTS_DIR)/5_clock_tree_grt.txt $::env(CORNERS)
report_design_area
