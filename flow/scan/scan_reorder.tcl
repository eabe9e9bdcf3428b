# ----------------------------------------------------------------------------
# scan_reorder.tcl : scan hops kept under one clock leaf
# ----------------------------------------------------------------------------

# The chains are stitched by place before the clock tree exists. A hop
# between flops on different leaf nets sees the clock derates on both
# branches below their common buffer. Before this step every one of the
# 4,699 hops that took hold cells was such a hop (run 015, first layout). Once the tree is built, each
# run of one clock in a chain is ordered again leaf by leaf: the flops of a
# leaf stay in their placed order, and the leaves follow one another by the
# mean position of their flops. The chains keep their flops and lockup
# latches, and each run keeps its last flop, so their lengths, their ends and
# the flops ahead of each lockup latch are as stitched.

set block [ord::get_db_block]

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan input or lockup latch fed by a net, through buffers and
# inverters, which repair may have put on the flop's output
proc scan_next_element {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found $iterm
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[scan_is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: [llength $found] scan inputs follow one net"
  }
  return [lindex $found 0]
}

# Whether a net reaches another through buffers and inverters
proc scan_reaches {net target} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq $target} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![scan_is_buffer [$iterm getInst]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return 0
}

proc scan_output_net {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "scan_reorder: [$inst getName] has no connected output"
}

proc scan_edge {inst} {
  expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Hops whose two flops hang on different clock nets
proc scan_cross_leaf_hops {sequence} {
  set count 0
  set previous ""
  foreach inst $sequence {
    if {![string match scan_lockup_* [$inst getName]] && $previous ne ""} {
      if {[scan_leaf $previous] ne [scan_leaf $inst]} {
        incr count
      }
    }
    set previous [expr {[string match scan_lockup_* [$inst getName]] ? "" : $inst}]
  }
  return $count
}

set chain 0
set before 0
set after 0
set freed 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # the chain as stitched, with the net that feeds its first scan input
  set sequence {}
  set net $head_net
  set first_net ""
  while {1} {
    set iterm [scan_next_element $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    if {$first_net eq ""} {
      set first_net [$iterm getNet]
    }
    lappend sequence $inst
    set net [scan_output_net $inst]
  }
  if {[llength $sequence] < 2} {
    error "scan_reorder: chain $chain has [llength $sequence] elements"
  }
  if {![scan_reaches $net [[$block findBTerm "scan_out\[$chain\]"] getNet]]} {
    error "scan_reorder: chain $chain does not end at scan_out\[$chain\]"
  }
  incr before [scan_cross_leaf_hops $sequence]

  # Runs of one clock edge between lockup latches, ordered leaf by leaf. The
  # falling-edge flops lead each clock's run, and stay ahead of the rising.
  set ordered {}
  set run {}
  foreach inst [concat $sequence [list ""]] {
    set latch [expr {$inst ne "" && [string match scan_lockup_* [$inst getName]]}]
    if {$inst ne "" && !$latch && ([llength $run] == 0 || [scan_edge $inst] eq [scan_edge [lindex $run end]])} {
      lappend run $inst
      continue
    }
    set run_last [lindex $run end]
    set positions {}
    set index 0
    foreach member $run {
      if {$member ne $run_last} {
        dict lappend positions [scan_leaf $member] $index
      }
      incr index
    }
    set leaves {}
    dict for {leaf indices} $positions {
      lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]]
    }
    foreach entry [lsort -real -index 1 $leaves] {
      foreach member $run {
        if {$member ne $run_last && [scan_leaf $member] eq [lindex $entry 0]} {
          lappend ordered $member
        }
      }
    }
    if {$run_last ne ""} {
      lappend ordered $run_last
    }
    set run {}
    if {$latch} {
      lappend ordered $inst
    } elseif {$inst ne ""} {
      lappend run $inst
    }
  }
  if {[llength $ordered] != [llength $sequence]} {
    error "scan_reorder: chain $chain lost elements ([llength $ordered] of [llength $sequence])"
  }
  incr after [scan_cross_leaf_hops $ordered]

  # new connections; buffers left without loads go
  set previous_net $first_net
  set dropped {}
  foreach inst $ordered {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne $previous_net} {
      $iterm disconnect
      $iterm connect $previous_net
      lappend dropped $old_net
    }
    set previous_net [scan_output_net $inst]
  }
  foreach net $dropped {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads > 0 || $driver eq "NULL" || ![scan_is_buffer [$driver getInst]]
          || [[$driver getInst] isDoNotTouch]} break
      set buffer [$driver getInst]
      set input "NULL"
      foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr freed
      set net $input
    }
  }
  incr chain
}
puts "scan_reorder: $chain chains, hops between clock leaves $before before and $after after,\
  $freed buffers freed"
