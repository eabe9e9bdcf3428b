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
