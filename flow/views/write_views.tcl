# ----------------------------------------------------------------------------
# write_views.tcl : timing model and clock arrivals of one corner
# ----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_ROOT_DIR)/tools/hooks/views_timing.tcl
read_spef $out/sueca_tsu_$corner.spef

# These constraints have no driving cells, which the timing model would
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------

set report [open $out/slack_$corner.rpt w]
puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY)_$corner -cell_name sueca_tsu $out/sueca_tsu_$corner.lib

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising arrival at every register and macro clock pin, for the skew and
# insertion check
set arrivals [open $out/clock_arrivals_$corner.tsv w]
puts $arrivals "clock\tpin\tarrival_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [get_pins -quiet [all_registers -clock $name -edge_triggered -clock_pins]] {
    puts $arrivals "$name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
close $arrivals
