# ----------------------------------------------------------------------------
# hold_classes.tcl : hold cells of a routed database, by class of path
# ----------------------------------------------------------------------------

# Hold repair leaves strings of buffers and delay cells ahead of the pins it
# pads. Each string is traced from its head to the cells it ends on, the
# worst early path through that end is found, and the string is put in one
# class by that path:
#   macro     ends at an SRAM macro pin
#   scan      ends at a flop's scan input
#   port      starts at an input port or ends at an output port
#   crossing  starts in one clock and ends in the other
#   register  from a flop to a flop of the same clock
# Its delay is the early arrival at its last cell's output less that at its
# head's input, at the corner of the parasitics read.
#
# Environment: FLOW_ODB, FLOW_LIBS, FLOW_SDC, FLOW_SPEF (optional), FLOW_TSV,
# FLOW_HOLD_PATTERN (regular expression on instance names).

read_db $::env(FLOW_ODB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

set block   [ord::get_db_block]
set pattern $::env(FLOW_HOLD_PATTERN)

proc is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      return $iterm
    }
  }
  return "NULL"
}

# heads: hold cells whose input net is not driven by another hold cell
set heads {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set in [input_iterm $inst]
  if {$in eq "NULL"} continue
  set driver [[$in getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  lappend heads $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_min {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_min_rise]
  set fall  [get_property $pin arrival_min_fall]
  if {[string is double -strict $fall] && (![string is double -strict $value] || $fall < $value)} {
    set value $fall
  }
  return $value
}

set out [open $::env(FLOW_TSV) w]
puts $out "head\tcells\tclass\tdelay_ps\tslack_ps\tend_pin\tstartpoint\tendpoint"
set traced 0
foreach head $heads {
  # walk the string to its last hold cells and the pins they drive
  set cells 0
  set queue [list $head]
  set ends {}
  set lasts {}
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr cells
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set further 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
        set further 1
      } else {
        lappend ends [list [pin_name $iterm] $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list [$bterm getName] $inst]
    }
  }
  incr traced $cells
  if {[llength $ends] == 0} {
    puts $out "[$head getName]\t$cells\tunloaded\t\t\t\t\t"
    continue
  }

  # the end with the worst early path
  set worst ""
  foreach entry $ends {
    lassign $entry name last
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set path [lindex [find_timing_paths -path_delay min -through $object -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $path $name $last]
    }
  }
  if {$worst eq ""} {
    puts $out "[$head getName]\t$cells\tuntimed\t\t\t[lindex $ends 0 0]\t\t"
    continue
  }
  lassign $worst slack path name last
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]

  set end_inst [$block findInst [file dirname $end_name]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set class macro
  } elseif {[file tail $end_name] eq "SI"} {
    set class scan
  } elseif {[$start is_top_level_port] || [$end is_top_level_port]} {
    set class port
  } elseif {$start_clock ne $end_clock} {
    set class crossing
  } else {
    set class register
  }

  # delay of the string: early arrival after its last cell less before its head
  set before [arrival_min "[$head getName]/[[[input_iterm $head] getMTerm] getName]"]
  set after  [arrival_min "[$last getName]/[[[[output_net $last] getFirstOutput] getMTerm] getName]"]
  set delay ""
  if {[string is double -strict $before] && [string is double -strict $after]} {
    set delay [format %.1f [expr {$after - $before}]]
  }
  puts $out [format "%s\t%d\t%s\t%s\t%.1f\t%s\t%s\t%s" [$head getName] $cells $class $delay \
    $slack $name $start_name $end_name]
}
close $out
puts "hold classes: $total hold cells, [llength $heads] strings, $traced cells traced"
if {$traced != $total} {
  puts "Error: hold classes: $traced of $total hold cells traced from a string's head"
  exit 1
}
