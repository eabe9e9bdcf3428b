# ----------------------------------------------------------------------------
# clock_balance.tcl : macro clock pins and the APB tree balanced
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros' buffers hang one level above the register leaves. Each gets
# buffers behind it until its clock pin is no earlier than the earliest
# register's, so that the skew over every sink stays that of the registers,
# and the macros, clocked at the early end, need little hold padding. Their
# input paths had 88 ps of setup slack or more at SS in run 014.
proc clock_pin_arrival {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

# A macro's branch of a few strong buffers gains less from FF to SS than the
# registers' deeper branches. Balanced at FF alone, one macro came 27 ps
# ahead of the earliest register at SS once routed, past the 59 ps skew
# limit. A macro still ahead of the earliest register at SS therefore gets
# further buffers, with the FF tolerance scaled by the ratio of the corners'
# delays (about 1.7).
proc clock_slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([0-9.]+):} $text -> early]} {
    utl::error FLW 118 "clock balance: no rising arrival at SS on $pin"
  }
  return $early
}

set block [ord::get_db_block]
set earliest ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [file dirname [get_full_name $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $early] && ($earliest eq "" || $early < $earliest)} {
    set earliest $early
  }
}
if {$earliest eq ""} {
  utl::error FLW 116 "clock balance: no register clock pin on core_clk"
}
set earliest_slow ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [file dirname [get_full_name $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set early [clock_slow_arrival [get_full_name $pin]]
  if {$earliest_slow eq "" || $early < $earliest_slow} {
    set earliest_slow $early
  }
}
set macro_tolerance 8.0
set slow_tolerance 14.0
set macro_cells {}
foreach name {BUFx2 BUFx4 BUFx12} {
  lappend macro_cells [lindex [get_lib_cells */${name}_ASAP7_75t_L] 0]
}
set macro_added 0
foreach entry $::flow_macro_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set pin  "$inst_name/$pin_name"
  set arrival [clock_pin_arrival $pin]
  foreach cell $macro_cells {
    while {$arrival < $earliest} {
      set net [[$inst findITerm $pin_name] getNet]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay]
      set later [clock_pin_arrival $pin]
      if {$later > $earliest + $macro_tolerance} {
        remove_buffers [list $buffer]
        break
      }
      set arrival $later
      incr macro_added
    }
  }
  set slow [clock_slow_arrival $pin]
  foreach cell $macro_cells {
    while {$slow < $earliest_slow} {
      set net [[$inst findITerm $pin_name] getNet]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay]
      set later [clock_slow_arrival $pin]
      if {$later > $earliest_slow + $slow_tolerance} {
        remove_buffers [list $buffer]
        break
      }
      set slow $later
      incr macro_added
    }
  }
  puts [format "clock balance: %-45s at %.1f ps (SS %.1f ps), earliest register %.1f ps (SS %.1f ps)" \
    $inst_name [clock_pin_arrival $pin] $slow $earliest $earliest_slow]
}
puts "clock balance: $macro_added buffers behind the macros' clock buffers"

# ----------------------------------------------------------------------------
# APB tree
# ----------------------------------------------------------------------------

# In scan shift the tester drives both clocks in phase and they are timed
# together, so paths from one domain to the other need the two trees to
# arrive together. The APB tree is small and arrives early, so buffers at its
# root bring its mean early arrival to a few ps after the core clock's.
# These are plain buffers, as in the core tree, so that the two trees keep
# in step from corner to corner. Delay cells, balanced at the fast corner,
# left the APB tree 72 ps behind the core tree at the slow one (run 014).
# Functional timing between the clocks is bounded without latency, and the
# port budgets count from the mean arrival, so neither moves.

proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $early]} {
      set total [expr {$total + $early}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 112 "clock balance: no register clock pins on $clock"
  }
  return [expr {$total / $count}]
}

# Buffers from the slowest to the fastest. One that would carry the APB tree
# past the core tree is taken out again, and the next faster one is tried.
set cells {}
foreach name {BUFx2 BUFx4 BUFx12} {
  lappend cells [lindex [get_lib_cells */${name}_ASAP7_75t_L] 0]
}
set root  [[$block findBTerm apb_pclk] getNet]
set lead      6.0
set tolerance 6.0

set core [expr {[clock_mean_arrival core_clk] + $lead}]
set apb  [clock_mean_arrival apb_pclk]
set added 0
foreach cell $cells {
  while {$core - $apb > $tolerance} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] \
      -buffer_name clkdly_apb -net_name clknet_apb_delay]
    if {$buffer eq ""} {
      utl::error FLW 113 "clock balance: no buffer was inserted"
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
puts [format "clock balance: %d buffers, mean early arrival core_clk %.1f ps, apb_pclk %.1f ps" \
  $added [expr {$core - $lead}] $apb]

# ----------------------------------------------------------------------------
# Crossing endpoints
# ----------------------------------------------------------------------------

# The two trees still differ by some ps at single registers, which is as much
# as the shortest crossings have for hold in shift mode, one way or the
# other. Each register that captures from the other clock gets one delay cell
# at its data pin if its setup slack spares it. Where the pin also takes a
# tight path of its own domain, such as a synchronous reset, the cell goes on
# the first input along the crossing that has the slack. The functional
# crossings are bounded to one core period without latency, far above the
# added delay.
set crossing_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0]
unset_dont_use $crossing_cell
set endpoints {}
set padded {}
set unpadded {}
foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[lsearch -exact $endpoints $name] >= 0} continue
    lappend endpoints $name

    set target ""
    if {[get_property $endpoint slack_max] > 150} {
      set target $endpoint
    } else {
      set launched 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} {
          set launched 1
          continue
        }
        if {$launched && [get_property $pin slack_max] > 150} {
          set target $pin
          break
        }
      }
    }
    if {$target eq ""} {
      lappend unpadded $name
      continue
    }
    if {[lsearch -exact $padded [get_full_name $target]] >= 0} continue
    lappend padded [get_full_name $target]
    insert_buffer -buffer_cell $crossing_cell -load_pins [list $target] \
      -buffer_name clkdly_crossing -net_name clkdly_crossing_net
  }
}
set_dont_use $crossing_cell

# Setup repair takes out buffers on paths that meet, these among them, so
# they are kept from it.
set kept 0
foreach inst [$block getInsts] {
  if {[string match clkdly_crossing* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != [llength $padded]} {
  utl::error FLW 114 "clock balance: [llength $padded] crossing delay cells inserted, $kept found"
}
puts "clock balance: [llength $endpoints] crossing endpoints, [llength $padded] delay cells,\
  [llength $unpadded] without the slack for one"
foreach name $unpadded {
  puts "clock balance: no delay cell for $name"
}
