# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan flops into chains by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# raw resets, which only synchronizers may sample
set scan_async_ports {core_rst_n apb_presetn}

# ============================================================================
# Netlist queries
# ============================================================================

proc scan_is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc scan_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

proc scan_is_register {master_name} {
  regexp {^(SDF|DFF|DLL|DHL)} $master_name
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_root {net} {
  global scan_root_cache
  set start [$net getId]
  if {[info exists scan_root_cache($start)]} {
    return $scan_root_cache($start)
  }
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      set root [expr {$inverted ? "$driver inverted" : $driver}]
      set scan_root_cache($start) $root
      return $root
    }
    if {$kind eq "none"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
    } else {
      error "scan_stitch: the clock of net [$net getName] passes through $master"
    }
  }
  error "scan_stitch: clock net [$net getName] is deeper than 64 cells"
}

# Whether a register's output reaches the data input of another register,
# through buffers and inverters only, as a synchronizer's first stage does.
proc scan_feeds_register {inst} {
  set queue {}
  foreach iterm [scan_signal_iterms $inst OUTPUT] {
    if {![scan_is_null [$iterm getNet]]} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {[scan_is_register $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        foreach out [scan_signal_iterms $load OUTPUT] {
          if {![scan_is_null [$out getNet]]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Clock ports and asynchronous ports whose signals reach a net.
proc scan_net_sources {net} {
  global scan_source_cache scan_async_ports
  set id [$net getId]
  if {[info exists scan_source_cache($id)]} {
    return $scan_source_cache($id)
  }
  set scan_source_cache($id) {}
  lassign [scan_driver $net] kind driver
  set sources {}
  if {$kind eq "port"} {
    if {$driver in $scan_async_ports} {
      lappend sources "async $driver"
    }
  } elseif {$kind eq "cell"} {
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      # macro outputs belong to the domain that reads them
    } elseif {[scan_is_register [$master getName]]} {
      lappend sources "clock [scan_clock_root [[$inst findITerm CLK] getNet]]"
    } else {
      foreach iterm [scan_signal_iterms $inst INPUT] {
        set input [$iterm getNet]
        if {[scan_is_null $input]} continue
        lappend sources {*}[scan_net_sources $input]
      }
    }
  }
  set sources [lsort -unique $sources]
  set scan_source_cache($id) $sources
  return $sources
}

# ============================================================================
# Scan flops, their domains and places
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[scan_is_register $master_name] && ![string match SDF* $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is no scan flop; run the swap first"
  }
  if {![string match SDF* $master_name]} continue
  set edge [expr {[string match SDFL* $master_name] ? "fall" : "rise"}]
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed; stitch after a global placement"
  }

  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {[llength $domain] != 1} {
    error "scan_stitch: [$inst getName] is clocked by an inverted $domain"
  }

  # A flop that samples another domain or an asynchronous port is a
  # synchronizer's first stage or a held word's capture register.
  set capture 0
  foreach source [scan_net_sources [[$inst findITerm D] getNet]] {
    lassign $source kind name
    if {$kind eq "async" || ($kind eq "clock" && $name ne $domain)} {
      set capture 1
    }
  }

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $domain $capture $x $y $edge]
}

set flop_count [llength $flops]

# ============================================================================
# Chain ports
# ============================================================================

set chain_count 0
while {![scan_is_null [$block findBTerm "scan_in\[$chain_count\]"]]} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: the design has no scan_in ports"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[scan_is_null [$block findBTerm "scan_out\[$chain\]"]]} {
    error "scan_stitch: scan_out\[$chain\] is missing"
  }
}
if {$flop_count < 2 * $chain_count} {
  error "scan_stitch: $flop_count scan flops are too few for $chain_count chains"
}

# Chains follow the scan_in pins from left to right where the pins are placed.
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pin_x $chain
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} continue
    set pin_x [[$pin getBBox] xMin]
  }
  lappend chain_order [list $chain $pin_x]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_order] { lindex $entry 0 }]

# ============================================================================
# Partition and order
# ============================================================================

# Vertical stripes with equal flop counts, one a chain. Each chain runs up the
# left half of its stripe and down the right half, so that it starts and ends
# near the bottom edge, where the scan pins are.
set by_x [lsort -integer -index 3 $flops]

# serpentine bins of four rows
set row_pitch [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

proc scan_serpentine {members direction row_pitch} {
  set keyed {}
  foreach member $members {
    set row [expr {[lindex $member 4] / $row_pitch}]
    set row_key [expr {$direction eq "up" ? $row : -$row}]
    set x_key [expr {($row % 2) ? -[lindex $member 3] : [lindex $member 3]}]
    lappend keyed [list $row_key $x_key $member]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set first [expr {($stripe * $flop_count) / $chain_count}]
  set last  [expr {(($stripe + 1) * $flop_count) / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set left  [scan_serpentine [lrange $members 0 [expr {$half - 1}]] up $row_pitch]
  set right [scan_serpentine [lrange $members $half end] down $row_pitch]
  set ordered [concat $left $right]

  # Falling-edge flops come first, because one behind a rising-edge flop
  # would take the same bit in the same cycle. Within each edge, one domain
  # after the other, the smaller first, so a chain changes clock rarely and
  # ends in its larger domain.
  set counts {}
  foreach member $ordered {
    dict incr counts [list [lindex $member 5] [lindex $member 1]]
  }
  set groups {}
  dict for {group count} $counts {
    lappend groups [list [expr {[lindex $group 0] eq "fall" ? 0 : 1}] $count $group]
  }
  # A capture register never ends a chain, where scan_out would carry its
  # possibly metastable output off the block, and a synchronizer's first
  # stage, a capture register that feeds another register's data input,
  # never ends a group, where the lockup latch behind it would sample it
  # beside the second stage. The group's last register that may end it
  # takes its place.
  set grouped {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $groups]]] {
    lassign [lindex $entry 2] edge domain
    set group_members {}
    foreach member $ordered {
      if {[lindex $member 5] eq $edge && [lindex $member 1] eq $domain} {
        lappend group_members $member
      }
    }
    set end [expr {[llength $group_members] - 1}]
    if {[lindex $group_members $end 2] && [scan_feeds_register [lindex $group_members $end 0]]} {
      set swap -1
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $group_members $index]
        if {![lindex $member 2] || ![scan_feeds_register [lindex $member 0]]} {
          set swap $index
          break
        }
      }
      if {$swap < 0} {
        error "scan_stitch: the $domain $edge group of stripe $stripe has no register that may end it"
      }
      set moved [lindex $group_members $swap]
      set group_members [lreplace $group_members $swap $swap]
      lappend group_members $moved
    }
    lappend grouped {*}$group_members
  }

  set end [expr {[llength $grouped] - 1}]
  if {[lindex $grouped $end 2]} {
    set end_group [lmap field {1 5} { lindex $grouped $end $field }]
    set swap -1
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set member [lindex $grouped $index]
      if {[lmap field {1 5} { lindex $member $field }] ne $end_group} break
      if {![lindex $member 2]} {
        set swap $index
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: chain of stripe $stripe has no register that may end it"
    }
    set moved [lindex $grouped $swap]
    set grouped [lreplace $grouped $swap $swap]
    lappend grouped $moved
  }
  lappend chains $grouped
}

# ============================================================================
# Connections
# ============================================================================

# The RTL ties scan_out low, possibly through port buffers. Once the port has
# left that net, its dead driver cone goes too, or the netlist would keep a
# second net of the port's name.
proc scan_free_dead {net} {
  if {[scan_is_null $net] || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] > 1} return
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $net
    return
  }
  set driver [lindex $drivers 0]
  if {![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} return
  set inputs [lmap iterm [scan_signal_iterms $driver INPUT] { $iterm getNet }]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_free_dead $input
  }
}

set lockups 0
set lengths {}

foreach chain $chain_order stripe_chain $chains {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_port getNet]
  if {[scan_is_null $in_net]} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous_net    $in_net
  set previous_domain ""
  set previous_inst   ""
  set position 0
  foreach member $stripe_chain {
    lassign $member inst domain capture x y edge
    set si [$inst findITerm SI]
    $si disconnect

    # A latch on the launching clock holds the bit for half a cycle where the
    # chain passes into the other domain: DLL, open while that clock is low,
    # ahead of a rising-edge flop, and DHL ahead of a falling-edge one.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      regexp {_ASAP7_75t_(\w+)$} [[$previous_inst getMaster] getName] -> vt
      set latch_name [expr {[lindex $member 5] eq "fall" ? "DHLx1" : "DLLx1"}]_ASAP7_75t_$vt
      set latch_master [$db findMaster $latch_name]
      if {[scan_is_null $latch_master]} {
        error "scan_stitch: $latch_name is not loaded"
      }
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm Q]   connect $latch_net
      lassign [$previous_inst getLocation] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    $si connect $previous_net
    set previous_net    [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_inst   $inst
    incr position
  }

  set old_net [$out_port getNet]
  if {![scan_is_null $old_net]} {
    $out_port disconnect
    scan_free_dead $old_net
  }
  $out_port connect $previous_net
  lappend lengths $position
}

# The lockup latches come after the grid, so their supply pins are joined by
# the global connection rules already in the database.
global_connect

# ============================================================================
# Summary
# ============================================================================

set scan_balance 0.10
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_balance)} {
  error "scan_stitch: chain lengths $shortest to $longest differ by more than [expr {$scan_balance * 100}]%"
}
puts "scan_stitch: $flop_count flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
