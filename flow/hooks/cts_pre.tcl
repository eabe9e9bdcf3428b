# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------------

# Clock wires go on M5, far below the platform's estimate per micron
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well before
# the registers. Their clock pins leave the clock nets here and join the
# register tree after it is built.
set ::flow_macro_clocks {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend ::flow_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "clock tree: [llength $::flow_macro_clocks] macro clock pins held back"
