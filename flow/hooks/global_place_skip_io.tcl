# ----------------------------------------------------------------------------
# global_place_skip_io.tcl : first placement and scan stitching
# ----------------------------------------------------------------------------

# The floorplan fixes every pin, so the stock step skips this placement. The
# scan chains are stitched by location, which needs one.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set scan_stitch $::env(FLOW_ROOT_DIR)/flow/scan/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  uplevel #0 [list source $scan_stitch]

  # Lockup latches arrive without supply connections
  global_connect
} else {
  puts "WARNING: scan is not yet inserted, $scan_stitch does not exist"
}
