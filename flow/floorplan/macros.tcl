# ----------------------------------------------------------------------------
# macros.tcl : place the 18 macros into their floorplan slots
# ----------------------------------------------------------------------------

source $::env(FLOW_FLOORPLAN_TCL)

set block [ord::get_db_block]

# Each slot names a master and an instance pattern, and exactly one instance
# must match both.
set placed {}
foreach slot $floorplan_slots {
  lassign $slot group index master pattern x y orientation

  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "floorplan: $group $index matches [llength $found] instances of $master"
  }

  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "floorplan: %-10s %d  %-18s %8.3f %8.3f %-4s %s" \
    $group $index $master $x $y $orientation [$inst getName]]
}

# Every macro of the netlist needs a slot
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 102 "floorplan: macro [$inst getName] has no slot"
  }
}
