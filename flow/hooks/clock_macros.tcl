# ----------------------------------------------------------------------------
# clock_macros.tcl : hang macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of a clock tree: those that drive flip-flops and no further
# buffer, reached from the clock net through buffers alone. Leaves behind a
# clock gate carry a gated clock and are not taken.
proc clock_leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside the nearest leaf buffer of its
# clock, on the net one level above the leaf. A macro clock pin loads as
# much as fifty register clock pins, so on the leaf itself it would slow
# that leaf's registers and arrive late. Hung beside the leaf, as in run
# 014, the macros were the latest sinks of the tree (294.9 ps at SS, against
# 287.6 ps at the latest register) and their inputs took 4,300 hold cells.
# One level up they come about 40 ps early, and clock_balance.tcl then
# brings each to the earliest register's arrival.
set block [ord::get_db_block]
set ::flow_macro_pins {}
set leaves_of {}
set pins_of {}
foreach entry $::flow_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_of [list $inst_name $net_name] $pin_name
}

dict for {key pin_names} $pins_of {
  lassign $key inst_name net_name
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [clock_leaf_buffers [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 110 "clock tree: $net_name has no leaf buffer for $inst_name"
  }

  # nearest leaf to the macro's first clock pin
  set inst  [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set feed [[$best findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $feed
    lappend loads [get_pins $inst_name/$pin_name]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$best getLocation] lx ly
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $loads \
    -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  lappend ::flow_macro_pins [list $inst_name [lindex $pin_names 0]]
  puts [format "clock tree: %-45s %-9s beside %-24s %6.1f um away, on %s" $inst_name \
    [join $pin_names ,] [$best getName] [expr {$best_distance / double($dbu)}] [$feed getName]]
}
