# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups placed by cell density
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Table
# ============================================================================

set table_file [open $::env(FLOW_ROOT_DIR)/flow/spare_cells.txt]
set spare_kinds {}
array set spare_setting {}
foreach line [split [read $table_file] "\n"] {
  set words [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
  switch [llength $words] {
    0 {}
    2 { set spare_setting([lindex $words 0]) [lindex $words 1] }
    3 { lappend spare_kinds $words }
    default { error "spares: unreadable line in spare_cells.txt: $line" }
  }
}
close $table_file
foreach key {groups distance_um clock_flops} {
  if {![info exists spare_setting($key)]} {
    error "spares: spare_cells.txt sets no $key"
  }
}
set group_count $spare_setting(groups)

foreach entry $spare_kinds {
  lassign $entry kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "spares: master $master_name is not loaded"
  }
  set spare_master($kind) $master
}
if {![info exists spare_master(tie)] || ![info exists spare_master(flop)]} {
  error "spares: spare_cells.txt has no tie or flop kind"
}

# ============================================================================
# Logic cells and flops
# ============================================================================

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return {}
    }
  }
  return {}
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lassign [spare_center $inst] x y
  lappend cells [list $x $y [expr {[$master getWidth] * [$master getHeight]}] $inst]
  if {[string match SDF* [$master getName]]} {
    set clock [spare_clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $clock] == 2} {
      set flop_clock($inst) [lindex $clock 0]
      set clock_net([lindex $clock 0]) [lindex $clock 1]
    }
  }
}
if {[llength $cells] < $group_count} {
  error "spares: [llength $cells] placed cells are too few for $group_count groups"
}

# ============================================================================
# Groups by recursive bisection
# ============================================================================

# The cells are cut in two across the longer side of their bounding box,
# with cell area in the ratio of the groups that each side gets, until each
# part holds one group. Each group thus serves the same cell area, and the
# groups lie as densely as the cells.
proc spare_bisect {cells count} {
  if {$count == 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells { lindex $cell 0 }]
  set ys [lmap cell $cells { lindex $cell 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]

  set total 0.0
  foreach cell $sorted {
    set total [expr {$total + [lindex $cell 2]}]
  }
  set lower [expr {$count / 2}]
  set share [expr {$total * $lower / $count}]
  set sum 0.0
  set cut 0
  foreach cell $sorted {
    set sum [expr {$sum + [lindex $cell 2]}]
    incr cut
    if {$sum >= $share} break
  }
  concat [spare_bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
         [spare_bisect [lrange $sorted $cut end] [expr {$count - $lower}]]
}

set parts [spare_bisect $cells $group_count]

# Each group stands on the cell nearest the point of its part that is
# closest to the farthest of its cells, the centre of the part's bounds
# along the two diagonals (x + y and x - y), so that the farthest cell of a
# part is as near as it can be in Manhattan distance.
set anchors {}
foreach part $parts {
  set sums      [lmap cell $part { expr {[lindex $cell 0] + [lindex $cell 1]} }]
  set diffs     [lmap cell $part { expr {[lindex $cell 0] - [lindex $cell 1]} }]
  set center_s  [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set center_d  [expr {([tcl::mathfunc::min {*}$diffs] + [tcl::mathfunc::max {*}$diffs]) / 2.0}]
  set center_x  [expr {($center_s + $center_d) / 2.0}]
  set center_y  [expr {($center_s - $center_d) / 2.0}]
  set best ""
  set best_distance ""
  foreach cell $part {
    set distance [expr {abs([lindex $cell 0] - $center_x) + abs([lindex $cell 1] - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $cell 3]
      set best_distance $distance
    }
  }
  lappend anchors $best
}

# ============================================================================
# Clocks of each group's flops
# ============================================================================

# A group's flops are shared among the clocks of the flops in its part, in
# proportion and rounded, and the part's main clock takes what rounding
# leaves. The APB registers sit together, so the group among them gets
# apb_pclk flops and the others core_clk alone.
set flops_per_group [lindex [lsearch -index 0 -inline $spare_kinds flop] 2]
set group_clocks {}
set group_votes {}
foreach part $parts anchor $anchors {
  set votes {}
  foreach cell $part {
    set inst [lindex $cell 3]
    if {[info exists flop_clock($inst)]} {
      dict incr votes $flop_clock($inst)
    }
  }
  if {[dict size $votes] == 0} {
    error "spares: the part of [$anchor getName] holds no clocked flop"
  }
  set total [tcl::mathop::+ {*}[dict values $votes]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  set clocks {}
  foreach {clock count} [lrange $ranked 2 end] {
    set share [expr {round(double($flops_per_group) * $count / $total)}]
    lappend clocks {*}[lrepeat $share $clock]
  }
  set main [lindex $ranked 0]
  set clocks [concat [lrepeat [expr {$flops_per_group - [llength $clocks]}] $main] $clocks]
  lappend group_clocks [lrange $clocks 0 [expr {$flops_per_group - 1}]]
  lappend group_votes $votes
}

# A change may need a few state bits in a small domain too, so every clock
# gets at least clock_flops spares, taken from the other clocks in the part
# that holds most of its registers.
set clock_flops $spare_setting(clock_flops)
set all_clocks [lsort -unique [lmap inst [array names flop_clock] {set flop_clock($inst)}]]
foreach clock $all_clocks {
  set have [llength [lsearch -all -exact [concat {*}$group_clocks] $clock]]
  if {$have >= $clock_flops} continue
  set best -1
  set best_count 0
  set index 0
  foreach votes $group_votes {
    set count [expr {[dict exists $votes $clock] ? [dict get $votes $clock] : 0}]
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  set clocks [lindex $group_clocks $best]
  for {set slot 0} {$slot < [llength $clocks] && $have < $clock_flops} {incr slot} {
    if {[lindex $clocks $slot] ne $clock} {
      lset clocks $slot $clock
      incr have
    }
  }
  if {$have < $clock_flops} {
    error "spares: $clock gets $have spare flops, fewer than $clock_flops"
  }
  lset group_clocks $best $clocks
}

# ============================================================================
# Cells
# ============================================================================

# Each group's cells go side by side on its anchor's row, and detailed
# placement finds them legal sites nearby. Every input but the flops' clock
# and scan pins is tied low through one tie cell of the group.
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "spares: scan_en drives no net"
}

set spare_flops {}
set placed 0
for {set group 0} {$group < $group_count} {incr group} {
  set anchor [lindex $anchors $group]
  set clocks [lindex $group_clocks $group]
  lassign [$anchor getLocation] anchor_x anchor_y
  set prefix spare_$group

  set width 0
  foreach entry $spare_kinds {
    lassign $entry kind master_name count
    incr width [expr {$count * [$spare_master($kind) getWidth]}]
  }
  set x [expr {$anchor_x - $width / 2}]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach entry $spare_kinds {
    lassign $entry kind master_name count
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
      set inst [odb::dbInst_create $block $spare_master($kind) $name]
      $inst setOrient [$anchor getOrient]
      $inst setLocation $x $anchor_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr placed

      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net([lindex $clocks $index])
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$kind eq "flop" && $pin in {SI QN}} {
          # joined to a chain below
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind eq "flop"} {
        lappend spare_flops [list $inst [lindex $clocks $index]]
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
}

# supply pins of the new cells, by the rules already in the database
global_connect

# ============================================================================
# Scan
# ============================================================================

# Each spare flop goes into the hop between two rising-edge flops of its own
# clock that it lengthens least, so that no lockup latch is needed and the
# chains keep their lengths within a few flops of each other.
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match SDFH* [[$driver getMaster] getName]]} continue
    set clock [lindex [spare_clock_root [[$inst findITerm CLK] getNet]] 0]
    if {$clock ne [lindex [spare_clock_root [[$driver findITerm CLK] getNet]] 0]} continue
    lappend hops [list $driver $inst $clock {*}[spare_center $driver] {*}[spare_center $inst]]
  }
}

set spliced 0
foreach entry $spare_flops {
  lassign $entry spare clock
  lassign [spare_center $spare] x y
  set best -1
  set best_cost ""
  set index 0
  foreach hop $hops {
    lassign $hop from to hop_clock from_x from_y to_x to_y
    if {$hop_clock eq $clock} {
      set cost [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y)
                      - abs($from_x - $to_x) - abs($from_y - $to_y)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best < 0} {
    error "spares: no scan hop on $clock for [$spare getName]"
  }
  lassign [lindex $hops $best] from to hop_clock from_x from_y to_x to_y
  set hop_net [[$to findITerm SI] getNet]
  set out_net [odb::dbNet_create $block "[$spare getName]_qn"]
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect $out_net
  [$spare findITerm QN] connect $out_net
  [$spare findITerm SI] connect $hop_net
  set hops [lreplace $hops $best $best \
    [list $from $spare $clock $from_x $from_y $x $y] [list $spare $to $clock $x $y $to_x $to_y]]
  incr spliced
}

# Chain lengths after the splice, from each scan input through the port
# buffers
proc spare_next_element {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [$inst findITerm QN]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [$inst findITerm Q]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "spares: [llength $found] scan inputs follow net [$net getName]"
  }
  return [lindex $found 0]
}

proc spare_chain_length {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [spare_next_element $net]
    if {$next eq ""} {
      return $length
    }
    if {[string match SDF* [[[$next getInst] getMaster] getName]]} {
      incr length
    }
    set net [$next getNet]
  }
  error "spares: chain $chain does not end"
}

set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lappend lengths [spare_chain_length $block $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.10 * $shortest} {
  error "spares: chain lengths $shortest to $longest differ by more than 10%"
}

# ============================================================================
# Summary
# ============================================================================

set clocks {}
foreach clock [concat {*}$group_clocks] {
  dict incr clocks $clock
}

# farthest logic cell from a group's anchor, checked again on the final DEF
set centers [lmap anchor $anchors { spare_center $anchor }]
set farthest 0
set farthest_name ""
foreach cell $cells {
  lassign $cell x y area inst
  set nearest ""
  foreach center $centers {
    lassign $center anchor_x anchor_y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set farthest_um [expr {double($farthest) / $dbu}]

puts "spares: $placed cells in $group_count groups, clocks $clocks"
puts "spares: $spliced flops spliced into the chains, lengths $shortest to $longest"
puts [format "spares: farthest logic cell %.1f um from a group (%s), limit %s um" \
  $farthest_um $farthest_name $spare_setting(distance_um)]
if {$farthest_um > $spare_setting(distance_um)} {
  error "spares: a logic cell lies [format %.1f $farthest_um] um from the nearest group"
}
