# ----------------------------------------------------------------------------
# clock_balance.tcl : APB tree delayed to the core tree for scan shift
# ----------------------------------------------------------------------------

# In scan shift the tester drives both clocks in phase and they are timed
# together, so paths from one domain to the other need the two trees to
# arrive together. The APB tree is small and arrives early, so delay cells
# at its root bring its mean arrival up to the core clock's, by the average
# of the slow corner's late and the fast corner's early arrivals. Balanced at
# the slow corner alone, the fast corner kept 6 ps of hold misses. Functional
# timing between the clocks is bounded without latency, and the port budgets
# count from the mean arrival, so neither moves.

proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      set total [expr {$total + ($late + $early) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 112 "clock balance: no register clock pins on $clock"
  }
  return [expr {$total / $count}]
}

# Delay cells from the longest to the shortest. A cell that would carry the
# APB tree past the core tree is taken out again, and the next shorter one
# is tried.
set delay_cells {}
foreach name {HB4xp67 HB3xp67 HB2xp67 HB1xp67} {
  lappend delay_cells [lindex [get_lib_cells */${name}_ASAP7_75t_L] 0]
}
set cells [concat $delay_cells [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]]
unset_dont_use $delay_cells
set block [ord::get_db_block]
set root  [[$block findBTerm apb_pclk] getNet]
set tolerance 4.0

set core [clock_mean_arrival core_clk]
set apb  [clock_mean_arrival apb_pclk]
set added 0
foreach cell $cells {
  while {$core - $apb > $tolerance} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] \
      -buffer_name clkdly_apb -net_name clknet_apb_delay]
    if {$buffer eq ""} {
      utl::error FLW 113 "clock balance: no delay cell was inserted"
    }
    set later [clock_mean_arrival apb_pclk]
    if {$later > $core + $tolerance} {
      # one named cell only: with no instance given, the command would take
      # out every buffer of the design
      remove_buffers [list $buffer]
      break
    }
    set apb $later
    incr added
  }
}
set_dont_use $delay_cells
puts [format "clock balance: %d delay cells, mean arrival core_clk %.1f ps, apb_pclk %.1f ps" \
  $added $core $apb]
