# ----------------------------------------------------------------------------
# fanout_tree.tcl : buffer tree of a high-fanout input port
# ----------------------------------------------------------------------------

# Levels, buffers and the largest fanout below a port, through buffers and
# inverters. Returns {levels buffers max_fanout sinks}.
proc fanout_tree {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set level 0
  set buffers 0
  set max_fanout 0
  set sinks 0
  set current [list $net]
  while {[llength $current] > 0} {
    incr level
    set next {}
    foreach net $current {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set max_fanout [expr {max($max_fanout, $fanout)}]
    }
    set current $next
  }
  return [list $level $buffers $max_fanout $sinks]
}

# The nets of a port's buffer tree, from the port to the last buffer
proc tree_nets {port} {
  set block [ord::get_db_block]
  set current [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $current] > 0} {
    set next {}
    foreach net $current {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set current $next
  }
  return $nets
}

# Timing repair rebuffers held nets without regard to their slew, so a
# tree is kept out of its reach while it runs.
proc hold_tree {port flag} {
  foreach net [tree_nets $port] {
    $net setDoNotTouch $flag
  }
}

