# ----------------------------------------------------------------------------
# read_views.tcl : one hand-off set read back as the integrator reads it
# ----------------------------------------------------------------------------

set views  $::env(VIEW_SET_DIR)
set part   $::env(VIEW_PART)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set work   $::env(VIEW_WORK)
set top    sueca_tsu
set start  [clock milliseconds]
file mkdir $work

set misses 0
proc miss {text} {
  global misses part corner mode
  incr misses
  puts "FAIL $part $corner $mode: $text"
}

# A file that is absent or empty is a miss, and its step is left out
proc present {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    miss "missing [file tail $path]"
    return 0
  }
  return 1
}

# Each read runs on, so that one session reports every miss it can see
proc step {name script} {
  if {[catch {uplevel #0 $script} message]} {
    miss "$name: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# The set's own netlist, parasitics and constraints must read without a
# warning, since a name that matches nothing is only a warning
proc strict_step {name script} {
  set failed [catch {uplevel #0 [list with_output_to_variable ::step_output $script]} message]
  puts -nonewline $::step_output
  foreach line [regexp -all -inline -line $::env(VIEW_WARNING_PATTERN).* $::step_output] {
    miss "$name: warning: $line"
  }
  if {$failed} {
    miss "$name: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

proc finish {figures} {
  global misses part corner mode start
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "result %-8s %-4s %-5s %s, %d misses, %.1f s" $part $corner $mode $figures $misses $seconds]
  exit [expr {$misses > 0}]
}

# Negative slack on either side is a miss, and so is a side with no timed
# path, since an unconstrained set would otherwise pass
proc slack_figures {} {
  set figures {}
  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) >= 1e29} {
      miss "no timed $check path"
      lappend figures "$check not timed"
      continue
    }
    if {$worst < 0} {
      miss [format "negative %s slack %.1f ps" $check $worst]
    }
    lappend figures [format "%s wns %.1f tns %.1f" $check $worst [total_negative_slack -$side]]
  }
  join $figures ", "
}

set lef     $views/$top.lef
set model   $views/${top}_$corner.lib
set netlist $views/$top.v
set spef    $views/${top}_$corner.spef
set sdc     $views/${top}_$mode.sdc
set gds     $views/$top.gds

# ============================================================================
# Abstract: LEF and timing model under a one-instance top
# ============================================================================

if {$part eq "abstract"} {
  set have_lef   [present $lef]
  set have_model [present $model]
  set have_sdc   [present $sdc]

  # The GDS is not read here, but it must open with a GDSII header record
  if {[present $gds]} {
    set file [open $gds rb]
    binary scan [read $file 4] H8 header
    close $file
    if {$header ne "00060002"} {
      miss "$top.gds does not open with a GDSII header ($header)"
    }
  }
  if {!($have_lef && $have_model)} {
    finish "not read"
  }

  step read_lef [list read_lef $::env(VIEW_TECH_LEF)]
  if {![strict_step read_lef [list read_lef $lef]] || ![step read_liberty [list read_liberty $model]]} {
    finish "not read"
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    miss "no macro $top in [file tail $lef]"
    finish "not read"
  }

  # Signal pins of the abstract, with bus widths
  array set direction {}
  array set width {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend lef_pins $name
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set direction($base) [string tolower [$mterm getIoType]]
    if {![info exists width($base)] || $bit + 1 > $width($base)} {
      set width($base) [expr {$bit + 1}]
    }
  }

  # Both views must give the same pins
  set model_pins [lmap pin [get_lib_pins */$top/*] {get_name $pin}]
  foreach name $lef_pins {
    if {$name ni $model_pins} {
      miss "pin $name in the LEF, not in the Liberty"
    }
  }
  foreach name $model_pins {
    if {$name ni $lef_pins} {
      miss "pin $name in the Liberty, not in the LEF"
    }
  }

  # One-instance top, every pin on a port of its own name
  set ports {}
  set declarations {}
  set connections {}
  foreach base [lsort [array names direction]] {
    set range [expr {$width($base) > 0 ? "\[[expr {$width($base) - 1}]:0\] " : ""}]
    lappend ports $base
    lappend declarations "  $direction($base) $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set top_file $work/top_${corner}_$mode.v
  set file [open $top_file w]
  puts $file "module integration_top ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top u_block ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  if {![strict_step read_verilog [list read_verilog $top_file]] || ![strict_step link_design {link_design integration_top}]} {
    finish "not linked"
  }
  source $::env(FLOW_ROOT_DIR)/tools/hooks/views_timing.tcl

  # Constraints at the block's pins only, since internal pins and library
  # cells do not exist at this top. Clocks come first.
  set kept 0
  set commands 0
  set lines {}
  if {$have_sdc} {
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set boundary {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                  set_output_delay set_load set_case_analysis set_max_delay set_false_path}
    foreach line [split $text \n] {
      set command [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
      if {$command ne ""} {
        incr commands
      }
      if {$command in $boundary} {
        lappend lines $line
      }
    }
    foreach line $lines {
      if {[string match create_clock* $line] && [strict_step "[file tail $sdc]: [string range $line 0 60]" $line]} {
        incr kept
      }
    }
  }
  if {[llength [all_clocks]] == 0} {
    miss "no clock from [file tail $sdc]"
  }

  # The mode's port delays are given against the mean clock arrival at the
  # port registers. At this top that arrival is the model's internal clock
  # latency, the mean of its early and late values, so an input delay grows
  # by it and an output delay shrinks by it.
  array set latency {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $name]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late]} {
      miss "no internal latency of $name in the model"
      set early 0
      set late 0
    }
    set latency($name) [expr {($early + $late) / 2.0}]
  }
  foreach line $lines {
    if {[string match create_clock* $line]} continue
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> side delay rest]
        && [regsub {\-reference_pin \[get_pins (\{[^\}]*\}|\S+)\] ?} $rest {} rest]} {
      if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $rest -> name] || ![info exists latency($name)]} {
        miss "[file tail $sdc]: no clock in [string range $line 0 60]"
        continue
      }
      set shift [expr {$side eq "input" ? $latency($name) : -$latency($name)}]
      set line "set_${side}_delay [expr {$delay + $shift}] $rest"
    }
    if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} continue
    if {[strict_step "[file tail $sdc]: [string range $line 0 60]" $line]} {
      incr kept
    }
  }
  set figures {}
  foreach name [lsort [array names latency]] {
    lappend figures [format "%s latency %.1f" $name $latency($name)]
  }
  finish "[llength $lef_pins] pins, $kept of $commands constraints, [join $figures {, }], [slack_figures]"
}

# ============================================================================
# Netlist with the parasitics of the corner and the constraints of the mode
# ============================================================================

if {$part ne "netlist"} {
  error "VIEW_PART must be abstract or netlist, not $part"
}

set have_netlist [present $netlist]
set have_spef    [present $spef]
set have_sdc     [present $sdc]
set inputs [concat $::env(VIEW_TECH_LEF) $::env(VIEW_CELL_LEFS) $::env(VIEW_LIBS)]
foreach path $inputs {
  present $path
}
if {!$have_netlist || $misses > 0} {
  finish "not read"
}

foreach path [concat $::env(VIEW_TECH_LEF) $::env(VIEW_CELL_LEFS)] {
  step read_lef [list read_lef $path]
}
foreach path $::env(VIEW_LIBS) {
  step read_liberty [list read_liberty $path]
}
if {![strict_step read_verilog [list read_verilog $netlist]] || ![strict_step link_design [list link_design $top]]} {
  finish "not linked"
}
source $::env(FLOW_ROOT_DIR)/tools/hooks/views_timing.tcl
if {$have_spef} {
  strict_step read_spef [list read_spef $spef]
}
if {$have_sdc} {
  strict_step read_sdc [list read_sdc $sdc]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net has no load gets no wire and no parasitics. It is
# counted apart and not failed.
set unannotated 0
set open_drivers 0
if {$have_spef} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set section ""
  set sections {}
  set counted 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      lappend sections $section
      incr counted $count
      continue
    }

    # A driver is a cell pin or an input port
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {$section eq "" || [llength $driver] != 1} {
      miss "unparsed annotation report line: $line"
      continue
    }
    set net   [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {$section eq "unannotated" && [llength $loads] == 0 && [llength $ports] == 0} {
      puts "open driver $name"
      incr open_drivers
      continue
    }
    incr unannotated
    miss "$section: [get_full_name $net] (driver $name)"
  }
  if {[lsort $sections] ne {{partially unannotated} unannotated}} {
    miss "annotation report has sections {$sections}"
  }
  if {$counted != $unannotated + $open_drivers} {
    miss "annotation report lists [expr {$unannotated + $open_drivers}] drivers of $counted"
  }
}

# ----------------------------------------------------------------------------
# Slack at every endpoint
# ----------------------------------------------------------------------------

set file [open $work/slack_${corner}_$mode.tsv w]
puts $file "endpoint\tsetup_ps\thold_ps"
foreach pin [sta::endpoints] {
  puts $file "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $file

finish "[llength [get_cells *]] cells, $unannotated unannotated, $open_drivers open drivers, [slack_figures]"
