# ----------------------------------------------------------------------------
# floorplan.tcl : hook after the floorplan is initialized
# ----------------------------------------------------------------------------

uplevel #0 [list source $::env(FLOW_ROOT_DIR)/flow/floorplan/outline.tcl]

# Scan flops replace plain ones before the grid and placement. The flow
# sources hooks inside a procedure, so the scan script runs at global level,
# where it keeps its variables.
set scan_swap $::env(FLOW_ROOT_DIR)/flow/scan/scan_swap.tcl
if {[file exists $scan_swap]} {
  uplevel #0 [list source $scan_swap]
} else {
  puts "WARNING: scan is not yet inserted, $scan_swap does not exist"
}
