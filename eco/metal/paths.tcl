# ----------------------------------------------------------------------------
# paths.tcl : worst paths through the metal change
# ----------------------------------------------------------------------------

set_thread_count $::env(METAL_THREADS)
set name $::env(METAL_PATHS)

# ============================================================================
# Views and extraction
# ============================================================================

define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(METAL_ODB)

set ::clock_tree_built 1
uplevel #0 [list source $::env(METAL_SDC)]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(METAL_SPEF)
read_spef -corner fast $::env(METAL_SPEF)

# ============================================================================
# Registers of the change
# ============================================================================

set block [ord::get_db_block]
set sinks {}
set sources {}
set record [open $::env(METAL_RECORD)]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] ne "register"} continue
  set inst [$block findInst [lindex $line 3]]
  if {$inst eq "NULL"} {
    utl::error MTL 20 "register [lindex $line 3] of the change record is not in the database"
  }
  lappend sinks [get_pins "[$inst getName]/D"]
  if {[lindex $line 1] eq "new"} {
    lappend sources [get_pins "[$inst getName]/CLK"]
  }
}
close $record
if {![llength $sinks]} {
  utl::error MTL 21 "the change record names no register"
}

# ============================================================================
# Slack
# ============================================================================

# Every path of the change ends at a changed or new register's D, and the
# new registers' outputs also reach the scan chain and other logic
proc worst_slack_to {pins delay corner} {
  set worst 1e30
  foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 100] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set report [open $name.rpt w]
foreach corner {slow fast} {
  set setup [worst_slack_to $sinks max $corner]
  set hold  [worst_slack_to $sinks min $corner]
  set line [format "change   %-5s %-5s setup wns %8.1f  hold wns %8.1f" $::env(METAL_MODE) $corner $setup $hold]
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -to $sinks -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout} > ${name}_setup.rpt
report_checks -path_delay min -corner fast -to $sinks -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout} > ${name}_hold.rpt
if {[llength $sources]} {
  report_checks -path_delay max -corner slow -from $sources -group_path_count 3 \
    -format full_clock_expanded > ${name}_from_new.rpt
}
