# ----------------------------------------------------------------------------
# report.tcl : extracted slack of a routed database
# ----------------------------------------------------------------------------

set name $::env(ECO_REPORT_NAME)
set dir  $::env(ECO_REPORT_DIR)
file mkdir $dir
set_thread_count $::env(ECO_THREADS)

# ============================================================================
# Views
# ============================================================================

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_REPORT_ODB)

set ::clock_tree_built 1
uplevel #0 [list source $::env(ECO_SDC)]
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)
source $::env(FLOW_ROOT_DIR)/flow/set_rc.tcl

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $dir/$name.spef
read_spef -corner slow $dir/$name.spef
read_spef -corner fast $dir/$name.spef

# ============================================================================
# Slack and design rules
# ============================================================================

set report [open $dir/$name.rpt w]
foreach corner {slow fast} {
  set line [format "%-8s %-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" \
    $name $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $line
  puts $report $line
}
set line [format "%-8s slew %d  capacitance %d  fanout %d" $name \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
puts $line
puts $report $line
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $dir/${name}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $dir/${name}_hold.rpt
