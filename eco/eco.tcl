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

# Both modes at both corners, as in the frozen flow
source $::env(FLOW_ROOT_DIR)/tools/hooks/eco_repair.tcl
source $::env(FLOW_ROOT_DIR)/flow/hooks/repair.tcl
flow_functional_mode
flow_shift_scenes $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)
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

# Frozen master and place of every instance but fill, by name
array set frozen_id {}
array set frozen_master {}
array set frozen_place {}
array set frozen_orient {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set frozen_id($name)     [$inst getId]
  set frozen_master($name) [$master getName]
  set frozen_place($name)  [$inst getLocation]
  set frozen_orient($name) [$inst getOrient]
}

# Cells that keep their place go LOCKED for a legalization and PLACED after it
proc lock_cells {cells} {
  set locked {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

proc distance_um {place_a place_b} {
  lassign $place_a xa ya
  lassign $place_b xb yb
  return [expr {double(abs($xa - $xb) + abs($ya - $yb)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Replacement of the banned instances
# ============================================================================

# Fill goes first, and the router follows every change from here on
remove_fillers
global_route -start_incremental

set replace_report $reports/eco_replaced.rpt
source [file join [file dirname [info script]] replace.tcl]

# ============================================================================
# Timing and design rules on the new capacitance
# ============================================================================

source $::env(FLOW_ROOT_DIR)/tools/hooks/estimate_rules.tcl
estimate_parasitics -global_routing
flow_timing_summary eco_replaced

# Constant nets, the scan enable among them, are repaired too, as the
# frozen flow does after the clock tree. Slews do not pass a constant, so
# the scan enable is set free while its tree is judged.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
flow_repair_timing eco

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Repair is told to move no cell. A frozen cell away from its frozen place
# or orientation here stops the ECO, since putting it back would time and
# route a layout that repair did not see. The frozen cells that kept their
# master are locked, so that legalization moves only new and resized cells.
set shifted 0
set shifted_most 0.0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists frozen_master($name)]} continue
  if {[$inst getLocation] ne $frozen_place($name) || [$inst getOrient] ne $frozen_orient($name)} {
    set shift [distance_um [$inst getLocation] $frozen_place($name)]
    set shifted_most [expr {max($shifted_most, $shift)}]
    incr shifted
    puts [format "eco: %s (%s) shifted %.3f um by repair" $name [[$inst getMaster] getName] $shift]
  }
  if {[$inst getPlacementStatus] eq "PLACED" && $frozen_master($name) eq [[$inst getMaster] getName]} {
    lappend kept $inst
  }
}
puts [format "eco: %d frozen cells shifted by repair, largest %.3f um" $shifted $shifted_most]
if {$shifted > 0} {
  utl::error ECO 5 "repair shifted $shifted frozen cells, largest [format %.3f $shifted_most] um"
}

set locked [lock_cells $kept]
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement
release_cells $locked
check_placement -verbose

# ============================================================================
# Incremental routing
# ============================================================================

# Nets on new, resized or moved cells lose their wires and are routed again
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![info exists frozen_master($name)]} {
    incr added
  } elseif {$frozen_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$frozen_place($name) ne [$inst getLocation]} {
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

# Rerouted long nets can break antenna rules again. Antenna repair places
# diodes and repeaters, so every placed cell is locked while it runs.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  set locked [lock_cells [$block getInsts]]
  repair_antennas
  release_cells $locked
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

# ============================================================================
# Change record
# ============================================================================

# Every frozen cell that is gone or has another master, and every new cell,
# fill aside. Moves are left out, since only the cells listed may move: the
# ECO's check holds the layout to the record, and the sign-off exceptions
# are taken from it.
set record {}
set removed 0
set resized_total 0
set added_total 0
set reused 0
set resized_moved 0
set resized_most 0.0
set resized_most_name ""
set strays 0
set stray_most 0.0
foreach name [lsort [array names frozen_master]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend record [format "%-8s %-32s %s" removed $name $frozen_master($name)]
    incr removed
    continue
  }
  if {[$inst getId] != $frozen_id($name)} {
    incr reused
  }
  set master [[$inst getMaster] getName]
  set shift [distance_um [$inst getLocation] $frozen_place($name)]
  set turned [expr {[$inst getOrient] ne $frozen_orient($name)}]
  if {$master ne $frozen_master($name)} {
    lappend record [format "%-8s %-32s %-28s %s" resized $name $frozen_master($name) $master]
    incr resized_total
    if {$shift > 0 || $turned} {
      incr resized_moved
      if {$shift > $resized_most} {
        set resized_most $shift
        set resized_most_name $name
      }
    }
  } elseif {$shift > 0 || $turned} {
    incr strays
    set stray_most [expr {max($stray_most, $shift)}]
    puts "eco: $name moved [format %.3f $shift] um and is not in the change record"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [info exists frozen_master($name)]} continue
  lappend record [format "%-8s %-32s %s" added $name [[$inst getMaster] getName]]
  incr added_total
}

set record_file [open $out/eco_changes.txt w]
puts $record_file "# ECO change record against [file tail $::env(ECO_START_ODB)], written by eco.tcl"
puts $record_file [join $record "\n"]
close $record_file

puts [format "eco: %d resized cells moved, largest %.3f um (%s)" $resized_moved $resized_most $resized_most_name]
puts [format "eco: %d cells moved outside the change record, largest %.3f um" $strays $stray_most]
puts "eco: $reused frozen names taken by new cells"

set summary [open $reports/eco_summary.rpt w]
foreach master [lsort [array names replaced]] {
  puts $summary [format "replaced %5d %s" $replaced($master) $master]
}
puts $summary [format "removed  %5d" $removed]
puts $summary [format "added    %5d" $added_total]
puts $summary [format "resized  %5d" $resized_total]
puts $summary [format "moved    %5d resized, largest %.3f um %s" $resized_moved $resized_most $resized_most_name]
puts $summary [format "moved    %5d outside the change record, largest %.3f um" $strays $stray_most]
puts $summary [format "shifted  %5d by repair, largest %.3f um" $shifted $shifted_most]
puts $summary [format "reused   %5d frozen names" $reused]
puts $summary [format "rerouted %5d nets" $rerouted]
puts $summary [format "route violations %d" $route_violations]
close $summary
