# ==============================================================================
# report_placed.tcl  Placed timing of the top at both corners
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
file delete $report

# Worst figures over both corners
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Setup at the slow corner, hold at each
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes slow -path_delay min -group_path_count 5 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report]
