# ----------------------------------------------------------------------------
# global_route_post.tcl : repair on global-route parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT_DIR)/flow/hooks/repair.tcl

# Both modes, as after the tree
flow_functional_mode
flow_shift_scenes $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
source $::env(FLOW_ROOT_DIR)/tools/hooks/estimate_rules.tcl
estimate_parasitics -global_routing
flow_timing_summary 5_1_grt_routed

# Repair. The scan enable's tree is kept whole during timing repair, as after
# the clock tree, and repaired again on the routes' estimates.
source $::env(FLOW_ROOT_DIR)/flow/hooks/fanout_tree.tcl
repair_design
hold_tree scan_en 1
flow_repair_timing 5_1_grt
hold_tree scan_en 0
source $::env(FLOW_ROOT_DIR)/tools/hooks/case_port_repair.tcl
lassign [fanout_tree scan_en] levels buffers fanout sinks
puts "scan_en tree at global route: $levels levels, $buffers buffers, largest fanout $fanout"

# Cells that moved or arrived get their routes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
flow_timing_summary 5_1_grt
flow_hold_endpoints 5_1_grt
