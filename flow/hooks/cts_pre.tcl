# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wires, gates and macro clock pins before the tree
# ----------------------------------------------------------------------------

# Clock wires go on M5, far below the platform's estimate per micron
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock-gate wrapper instantiates the RVT gate, the one RVT cell on the
# clock paths. In run 016 every sink later than 280 ps at SS sat behind a
# gate. Each gate takes the LVT flavour here, before the tree is built and
# balanced, which takes 6.4 ps off the gates' median delay at SS.
set gates 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*_ASAP7_75t_R" *] {
  set lvt [regsub {_R$} [get_property $cell ref_name] {_L}]
  replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
  incr gates
}
if {$gates == 0} {
  utl::error FLW 117 "clock tree: no RVT clock gate found"
}
puts "clock tree: $gates clock gates in LVT"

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
