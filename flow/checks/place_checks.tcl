# ----------------------------------------------------------------------------
# place_checks.tcl : gate on the globally placed design
# ----------------------------------------------------------------------------

read_db $::env(FLOW_ODB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_FLOORPLAN_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set misses {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the constraints is wrapped, so that one which finds
# nothing and was not asked to be quiet is counted.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::flow_check_$command
  proc $command {args} [format {
    set result [uplevel 1 [list ::flow_check_%s {*}$args]]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "%s $args"
    }
    return $result
  } $command $command]
}
read_sdc $::env(FLOW_SDC)
foreach query $::unmatched {
  lappend misses "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set endpoints   0
set unconstrained {}
# Outputs of cells that drive nothing and clock pins count as endpoints here
# but carry no data check, so only data inputs and top-level outputs are held
# to a constraint.
foreach vertex [sta::endpoints] {
  set pin [$vertex pin]
  if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
    continue
  }
  if {[get_property $pin is_clock]} {
    continue
  }
  incr endpoints
  if {[get_property $pin slack_max] eq "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}
foreach name [lrange [lsort $unconstrained] 0 19] {
  lappend misses "unconstrained endpoint: $name"
}
if {[llength $unconstrained] > 20} {
  lappend misses "unconstrained endpoints: [llength $unconstrained] in all"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lassign $floorplan_notch notch_x0 notch_y0
set notch_x0 [expr {round($notch_x0 * $dbu)}]
set notch_y0 [expr {round($notch_y0 * $dbu)}]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro not fixed: $name"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro outside the core: $name"
  }
  if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
    lappend misses "macro in the notch: $name"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend misses "macro off the manufacturing grid: $name"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend misses "macros overlap: $name and [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != [llength $floorplan_slots]} {
  lappend misses "[llength $macros] macros placed, the floorplan has [llength $floorplan_slots] slots"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend misses "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq "" || [llength [$net getSWires]] == 0} {
    lappend misses "supply net $name has no grid"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$::env(FLOW_DEF) ne ""} {
  write_def $::env(FLOW_DEF)
}
if {$::env(FLOW_VERILOG) ne ""} {
  write_verilog $::env(FLOW_VERILOG)
}

set report [open $::env(FLOW_REPORT) w]
puts $report "endpoints      $endpoints"
puts $report "unconstrained  [llength $unconstrained]"
puts $report "unmatched      [llength $::unmatched]"
puts $report "macros         [llength $macros]"
puts $report "unconnected    $unconnected"
foreach miss $misses {
  puts $report "FAIL $miss"
}
close $report

foreach miss $misses {
  puts "FAIL $miss"
}
if {[llength $misses] > 0} {
  puts "place checks: [llength $misses] misses, see $::env(FLOW_REPORT)"
  exit 1
}
puts "place checks: pass ($endpoints endpoints, [llength $macros] macros)"
