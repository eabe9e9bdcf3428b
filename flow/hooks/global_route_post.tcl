# ----------------------------------------------------------------------------
# global_route_post.tcl : repair on global-route parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT_DIR)/flow/hooks/repair.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
flow_timing_summary 5_1_grt_routed

# Repair
repair_design
flow_repair_timing 5_1_grt

# Cells that moved or arrived get their routes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
flow_timing_summary 5_1_grt
