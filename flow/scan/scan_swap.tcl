# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ----------------------------------------------------------------------------

# SDFH and DFFHQN both hold the complement of D at QN, so a DFFHQN is swapped
# for SDFH of the same drive with no change of function, and a DFFLQN for
# SDFL. DFFHQx4 and DFFLQx4 have Q, so their twins get an inverter on D and
# then hold the same state with the same output. Every other sequential
# master has no scan twin and stops the run.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "scan_swap: master $name is not loaded"
  }
  return $master
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ============================================================================
# Scan enable
# ============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || $enable_port eq ""} {
  error "scan_swap: the design has no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL" || $enable_net eq ""} {
  set enable_net [scan_net $block scan_en]
  $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

set swapped  0
set inverted 0
set refused  {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set new_master [scan_master SDF${edge}${drive}_ASAP7_75t_$vt]
    set invert 0
  } elseif {[regexp {^DFF([HL])Q(x4)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set new_master [scan_master SDF${edge}${drive}_ASAP7_75t_$vt]
    set invert 1
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    if {![string match SDF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  } else {
    continue
  }

  # connections and place of the old cell
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$invert ? "Q" : "QN"}]] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $new_master $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status

  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $enable_net

  if {$invert} {
    set inverter_master [scan_master INVx1_ASAP7_75t_$vt]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_d_inv]
    set inverted_data [scan_net $block ${name}_scan_d_n]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$scan findITerm D] connect $inverted_data
    $inverter setLocation $x $y
    $inverter setPlacementStatus $status
    incr inverted
  } else {
    [$scan findITerm D] connect $data
  }

  # The flop's own output holds SI until the chains are stitched, so the
  # placer sees no pull toward any other cell.
  [$scan findITerm SI] connect $output
  incr swapped
}

if {[llength $refused]} {
  error "scan_swap: [llength $refused] sequential cells have no scan twin: [lrange $refused 0 9]"
}

puts "scan_swap: $swapped flip-flops now scan flip-flops, $inverted of them with an inverter on D"
