# ----------------------------------------------------------------------------
# global_place.tcl : spare cells and setup timing after global placement
# ----------------------------------------------------------------------------

# Spare cells go in before detailed placement legalizes them, and their
# flops into the scan chains before the chains are ordered by the tree
uplevel #0 [list source $::env(FLOW_ROOT_DIR)/flow/hooks/spares.tcl]

# Worst and total slack count every corner, which for setup is the slow one
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt

report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report

report_worst_slack -max
report_tns -max
