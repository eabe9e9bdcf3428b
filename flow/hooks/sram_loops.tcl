# ----------------------------------------------------------------------------
# sram_loops.tcl : logic between SRAM read data and SRAM inputs
# ----------------------------------------------------------------------------

# A loop cell lies on a path from the read data of a macro to an input pin of
# a macro with no register in between. Hold padding must stay off these
# cells, because it would slow the bank and walker loops at every corner.

proc sram_is_register {master} {
  expr {[$master isSequential] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}
}

proc sram_is_signal {iterm} {
  expr {[$iterm getSigType] ni {POWER GROUND CLOCK}}
}

# Instances on a path from any macro output to any macro input
proc sram_loop_cells {} {
  set block [ord::get_db_block]

  # forward cone of the macro outputs
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  array set forward {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [sram_is_register $master] || [info exists forward([$inst getId])]} continue
      set forward([$inst getId]) $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }

  # backward cone of the macro inputs, kept where it meets the forward cone
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  array set seen {}
  set loop {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set id [$inst getId]
      if {[info exists seen($id)] || ![info exists forward($id)]} continue
      set seen($id) 1
      lappend loop $inst
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend queue [$in getNet]
        }
      }
    }
  }
  return $loop
}

# Nets on the loops: outputs of loop cells, and read data that loop cells
# take. The register-fed inputs of the loop cells are not among them, since
# that is where hold cells belong.
proc sram_loop_nets {cells} {
  array set is_loop {}
  foreach inst $cells {
    set is_loop([$inst getId]) 1
  }
  set nets {}
  array set seen {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ![info exists seen([$net getId])]} {
        set seen([$net getId]) 1
        lappend nets $net
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists seen([$net getId])]} continue
      foreach load [$net getITerms] {
        if {[info exists is_loop([[$load getInst] getId])]} {
          set seen([$net getId]) 1
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}
