# ----------------------------------------------------------------------------
# cts_post.tcl : macro clocks, propagated constraints and repair after the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT_DIR)/flow/hooks/clock_macros.tcl
source $::env(FLOW_ROOT_DIR)/flow/scan/scan_reorder.tcl

# Spare flops are held only from here on, because the tree builder moves
# every clock pin onto a leaf net, which a held flop refuses, and the chains
# are ordered again just above.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spares: $spare_flops spare flops held after the tree"
source $::env(FLOW_ROOT_DIR)/flow/hooks/repair.tcl
source $::env(FLOW_ROOT_DIR)/flow/hooks/fanout_tree.tcl

# Port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the constraints are read again with it. The shift mode
# joins once the APB tree is balanced, since its port budgets count from
# both trees.
flow_functional_mode
source $::env(FLOW_ROOT_DIR)/tools/hooks/estimate_rules.tcl
estimate_parasitics -placement
source $::env(FLOW_ROOT_DIR)/flow/hooks/clock_balance.tcl
flow_shift_scenes $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
estimate_parasitics -placement
flow_timing_summary 4_cts_built

# The scan enable is held constant in both modes, so repair would leave its
# net whole. The tree that placement gave it is rebuilt here wherever a net
# of it breaks a limit, and kept whole while timing repair runs, which
# otherwise merged its nets (one inverter was left driving 140 pins).
source $::env(FLOW_ROOT_DIR)/tools/hooks/case_port_repair.tcl
hold_tree scan_en 1
flow_repair_timing 4_cts
hold_tree scan_en 0
lassign [fanout_tree scan_en] levels buffers fanout sinks
puts "scan_en tree: $levels levels, $buffers buffers, largest fanout $fanout, $sinks pins"
detailed_placement
estimate_parasitics -placement
flow_timing_summary 4_cts

# crossing delay cells still in place after repair
set crossing_left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkdly_crossing* [$inst getName]]} {
    incr crossing_left
  }
}
if {$crossing_left != [llength $padded]} {
  utl::error FLW 115 "clock balance: $crossing_left of [llength $padded] crossing delay cells left after repair"
}
