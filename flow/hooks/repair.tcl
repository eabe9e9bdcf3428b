# ----------------------------------------------------------------------------
# repair.tcl : timing repair and slack summary shared by the stages
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT_DIR)/flow/hooks/sram_loops.tcl

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Sign-off checks hold in both modes at both corners. The session's first
# mode takes the name func and the functional constraints, and the shift
# mode joins it with a scene for each corner, so that repair also sees the
# crossings between the clocks that the functional mode leaves asynchronous.
# Commands then go on in the functional mode.
proc flow_functional_mode {} {
  set_mode func
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC)]
}

proc flow_shift_scenes {slow_libs fast_libs} {
  if {[lsearch -exact $::flow_scenes shift_slow] >= 0} {
    return
  }
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
  lappend ::flow_scenes shift_slow shift_fast
}
set ::flow_scenes {slow fast}

# Options that a caller adds to every timing repair
if {![info exists ::flow_repair_args]} {
  set ::flow_repair_args {}
}

# Setup and hold slack of each scene, to the log and a report
proc flow_timing_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_slack.rpt w]
  foreach scene $::flow_scenes {
    set line [format "%-6s %-10s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" \
      $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $report $line
  }
  close $report
}

# Early slack of every endpoint under 60 ps, by scene, for the comparison
# with sign-off that sets the hold margin
proc flow_hold_endpoints {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_hold_endpoints.tsv w]
  puts $report "scene\tendpoint\tslack_ps"
  foreach scene $::flow_scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 60] {
      puts $report [format "%s\t%s\t%.2f" $scene [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
  close $report
}

# Hold misses that the repair leaves at macro pins run through a loop's
# select. Each gets a delay cell on the register-fed input where its path
# enters the first loop cell, if that input has the setup slack to spare.
proc flow_hold_before_loops {loop_cells} {
  array set is_loop {}
  foreach inst $loop_cells {
    set is_loop([$inst getName]) 1
  }
  set margin $::env(HOLD_SLACK_MARGIN)
  set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]

  for {set pass 1} {$pass <= 6} {incr pass} {
    set padded {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set entry ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[info exists is_loop([string map {[ \\[ ] \\]} $inst])] || [info exists is_loop($inst)]} {
          set entry $pin
          break
        }
      }
      if {$entry eq "" || [lsearch -exact $padded [get_full_name $entry]] >= 0} continue
      if {[get_property $entry slack_max] < 100} continue
      insert_buffer -buffer_cell $delay_cell -load_pins [list $entry] \
        -buffer_name hold_loop -net_name hold_loop_net
      lappend padded [get_full_name $entry]
    }
    puts "sram loops: hold pass $pass, [llength $padded] delay cells ahead of loop cells"
    if {[llength $padded] == 0} {
      break
    }
  }
}

# Setup repair first, free to work inside the SRAM loops. Hold repair then
# runs with every loop cell and net held, so that its buffers land on the
# register-fed inputs ahead of each loop's select. The stage fails if a
# hold cell still ends up on a loop.
proc flow_repair_timing {stage} {
  set block [ord::get_db_block]

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::flow_repair_args

  set loop_cells [sram_loop_cells]
  set loop_nets  [sram_loop_nets $loop_cells]
  foreach object [concat $loop_cells $loop_nets] {
    $object setDoNotTouch 1
  }
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getId]) 1
  }

  # The platform bars the delay cells along with its weak cells. Hold repair
  # may use them, since one replaces a string of buffers.
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::flow_repair_args
  set_dont_use $delay_cells

  foreach object [concat $loop_cells $loop_nets] {
    $object setDoNotTouch 0
  }
  flow_hold_before_loops $loop_cells

  # new cells of the hold repair, and those among them on a loop
  set added {}
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getId])]} {
      lappend added $inst
    }
  }
  array set on_loop {}
  foreach inst [sram_loop_cells] {
    set on_loop([$inst getId]) 1
  }
  set misplaced {}
  foreach inst $added {
    if {[info exists on_loop([$inst getId])]} {
      lappend misplaced [$inst getName]
    }
  }

  set report [open $::env(REPORTS_DIR)/${stage}_sram_loops.rpt w]
  puts $report "loop cells     [llength $loop_cells]"
  puts $report "loop nets      [llength $loop_nets]"
  puts $report "hold cells     [llength $added]"
  puts $report "hold on loops  [llength $misplaced]"
  foreach name $misplaced {
    puts $report "FAIL hold cell on an SRAM loop: $name"
  }
  close $report
  puts "sram loops: [llength $loop_cells] loop cells, [llength $added] hold cells, [llength $misplaced] on loops"
  if {[llength $misplaced] > 0} {
    utl::error FLW 111 "hold repair put [llength $misplaced] cells on SRAM loops, see ${stage}_sram_loops.rpt"
  }
}
