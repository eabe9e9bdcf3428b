# ----------------------------------------------------------------------------
# eco.tcl : late kit ECO on the frozen routed database
# ----------------------------------------------------------------------------

set out     $::env(ECO_OUT)
set kit     $::env(ECO_KIT)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

# ============================================================================
# Constrained kit views and the frozen database
# ============================================================================

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)

set ::clock_tree_built 1
uplevel #0 [list source $::env(ECO_SDC)]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
source $::env(FLOW_ROOT_DIR)/flow/set_rc.tcl
set_dont_use $::env(ECO_DONT_USE)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]

# Banned masters, by name
set banned_file [open $kit/banned_cells.txt]
array set banned {}
foreach name [split [string trim [read $banned_file]] "\n"] {
  set banned($name) 1
}
close $banned_file

# Frozen masters and places of every instance
array set frozen_master {}
array set frozen_place {}
foreach inst [$block getInsts] {
  set frozen_master([$inst getId]) [[$inst getMaster] getName]
  set frozen_place([$inst getId]) [$inst getLocation]
}

# ============================================================================
# Replacement of the banned instances
# ============================================================================

# Fill goes first, and the router follows every change from here on
source $::env(FLOW_ROOT_DIR)/flow/hooks/repair.tcl
remove_fillers
global_route -start_incremental

set replace_report $reports/eco_replaced.rpt
source [file join [file dirname [info script]] replace.tcl]

# ============================================================================
# Timing and design rules on the new capacitance
# ============================================================================

estimate_parasitics -global_routing
flow_timing_summary eco_replaced

# Constant nets, the scan enable among them, are repaired too, as the
# frozen flow does after the clock tree
repair_design -case_ports
flow_repair_timing eco

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Every frozen cell that kept its master and its place is locked, so that
# only new cells and those that repair resized or shifted move in
# legalization. Repair can shift a cell off its site while it tries sizes.
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists frozen_master($id)]} continue
  if {$frozen_master($id) eq [[$inst getMaster] getName] && $frozen_place($id) eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Incremental routing
# ============================================================================

# Nets on new, resized or moved cells lose their wires and are routed again
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![info exists frozen_master($id)]} {
    incr added
  } elseif {$frozen_master($id) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$frozen_place($id) ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touched_nets([$net getName]) 1
    }
  }
}
set rerouted 0
foreach name [array names touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ============================================================================
# Notch keep-out
# ============================================================================

# The frozen flow routed with an obstruction on every routing layer, one
# track pitch inside the notch, and took them out of the final database.
# Without them the router counts the notch edge as metal beside the notch
# pins, so they are drawn again for the route and removed after it.
set die_points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
foreach point $die_points {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set die_x0 [lindex $xs 0]
set die_x1 [lindex $xs end]
set die_y0 [lindex $ys 0]
set die_y1 [lindex $ys end]

set inner {}
foreach point $die_points {
  lassign $point x y
  if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} {
    lappend inner $point
  }
}
set missing {}
foreach corner [list [list $die_x0 $die_y0] [list $die_x0 $die_y1] [list $die_x1 $die_y0] [list $die_x1 $die_y1]] {
  if {[lsearch -exact $die_points $corner] < 0} {
    lappend missing $corner
  }
}
if {[llength $inner] != 1 || [llength $missing] != 1} {
  utl::error ECO 4 "die outline is not an L with one notch: $die_points"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y

set notch_obstructions {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set pitch [$layer getPitch]
  set step_x [expr {$corner_x > $inner_x ? $pitch : -$pitch}]
  set step_y [expr {$corner_y > $inner_y ? $pitch : -$pitch}]
  set x_a [expr {$inner_x + $step_x}]
  set y_a [expr {$inner_y + $step_y}]
  lappend notch_obstructions [odb::dbObstruction_create $block $layer \
    [expr {min($x_a, $corner_x)}] [expr {min($y_a, $corner_y)}] \
    [expr {max($x_a, $corner_x)}] [expr {max($y_a, $corner_y)}]]
}
puts "eco: notch ($inner_x $inner_y) to ($corner_x $corner_y), [llength $notch_obstructions] obstructions"

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break antenna rules again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.rpt

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

set drc_file [open $reports/eco_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "eco: $route_violations violations left by the router"

# ============================================================================
# Fill and outputs
# ============================================================================

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# The netlist leaves out fill, taps and end caps, as the frozen one does
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog -remove_cells $physical_only $out/6_final.v
write_sdc     $out/6_final.sdc

set summary [open $reports/eco_summary.rpt w]
foreach master [lsort [array names replaced]] {
  puts $summary [format "replaced %5d %s" $replaced($master) $master]
}
puts $summary "added    $added"
puts $summary "resized  $resized"
puts $summary "moved    $moved"
puts $summary "rerouted $rerouted"
puts $summary "route violations $route_violations"
close $summary
