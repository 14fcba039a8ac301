# FUNCTIONAL TIMING
# The placed database is timed again in the functional mode, where scan_en
# is held low, so that the report shows the paths that the RTL must fix.
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 7_place.odb
estimate_parasitics -placement
set report $::env(BUILD_DIR)/7_place_func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
