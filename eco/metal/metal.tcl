# ----------------------------------------------------------------------------
# metal.tcl : spare cells wired to the change, rerouted
# ----------------------------------------------------------------------------

set out     $::env(METAL_OUT)
set reports $::env(METAL_REPORTS)
file mkdir $out $reports
set_thread_count $::env(METAL_THREADS)

# ============================================================================
# Constrained kit views and the kit ECO database
# ============================================================================

define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(METAL_START_ODB)

set ::clock_tree_built 1
uplevel #0 [list source $::env(METAL_SDC)]
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every instance, fill included, by master, place and orientation
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every net's wiring by length, count of elements and bounds, since the
# detailed router can move the wires of nets next to the changed ones
proc wire_sign {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

array set start_wire {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set start_wire([$net getName]) [wire_sign $net]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Output pin of a net's driver, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Place of every pin on a net
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
    return NULL
  }
  return $net
}

# Root of a clock pin through buffers and inverters: a port, or "gated"
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return gated
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
        break
      }
    }
  }
  return none
}

# ============================================================================
# Free spares
# ============================================================================

# A spare gate is free while every input is on a tie net and its output
# drives nothing. A spare flop is free while its D is tied.
set spare_pattern $::env(METAL_SPARE_PATTERN)
array set free {}
array set spare_domain {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || [is_tie $inst]} continue
  incr spare_count
  set master [[$inst getMaster] getName]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [tie_net $data] eq "NULL"} continue
    set spare_domain([$inst getName]) [clock_root $clock]
    lappend free(flop) $inst
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [tie_net $iterm] eq "NULL"} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free($master) $inst
  }
}
foreach master [lsort [array names free]] {
  puts [format "metal: %-28s %4d free spares" $master [llength $free($master)]]
}
array set domain_count {}
foreach name [array names spare_domain] {
  incr domain_count($spare_domain($name))
}
foreach domain [lsort [array names domain_count]] {
  puts [format "metal: flops on %-16s %4d free spares" $domain $domain_count($domain)]
}
if {$spare_count == 0} {
  utl::error MTL 1 "no instance matches the spare pattern $spare_pattern"
}

# ============================================================================
# Change plan
# ============================================================================

# Lines: source NET KIND REFERENCE, cell ID MASTER OUTPUT NET INPUT NET ...,
# register KIND NAME DOMAIN NET
array set source {}
set cells {}
set registers {}
set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  switch -- [lindex $line 0] {
    source   { set source([lindex $line 1]) [lrange $line 2 end] }
    cell     { lappend cells [lrange $line 1 end] }
    register { lappend registers [lrange $line 1 end] }
    default  { utl::error MTL 2 "plan line not understood: $line" }
  }
}
close $plan
puts "metal: plan of [llength $cells] gates and [llength $registers] registers"

# Pins of each plan net: the cells and registers on it
array set net_loads {}
array set net_driver {}
foreach cell $cells {
  lassign $cell id master output_pin output_net
  set net_driver($output_net) $id
  foreach {pin net} [lrange $cell 4 end] {
    lappend net_loads($net) [list $id $pin]
  }
}
foreach register $registers {
  lassign $register kind name domain net
  lappend net_loads($net) [list register $name]
}

# ============================================================================
# Registers: the changed ones and the spare flops of the new ones
# ============================================================================

array set register_inst {}
array set register_sink {}
foreach register $registers {
  lassign $register kind name domain net
  if {$kind eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error MTL 3 "changed register $name is not in the database"
    }
    set register_inst($name) $inst
  }
}

# Place of a plan source in the database
proc source_place {id} {
  global source block register_inst
  lassign $source($id) kind reference pin
  switch -- $kind {
    pin {
      return [centre [$block findInst $reference]]
    }
    net {
      set driver [driver_of [$block findNet $reference]]
      return [centre [$driver getInst]]
    }
    port {
      return [lindex [pin_places [[$block findBTerm $reference] getNet]] 0]
    }
    new {
      if {[info exists register_inst($reference)]} {
        return [centre $register_inst($reference)]
      }
    }
  }
  return {}
}

# Fixed places around each movable item: the sources it reads, the sinks of
# the net it drives, and the changed registers
proc fixed_places {net} {
  global source register_inst block
  set places {}
  if {[info exists source($net)]} {
    set place [source_place $net]
    if {$place ne {}} {
      lappend places $place
    }
  }
  foreach load [expr {[info exists ::net_loads($net)] ? $::net_loads($net) : {}}] {
    lassign $load owner pin
    if {$owner eq "register" && [info exists register_inst($pin)]} {
      lappend places [centre $register_inst($pin)]
    }
  }
  return $places
}

proc centroid {places} {
  if {![llength $places]} {
    return {}
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Every fixed place of the plan, as a start for the cells
set all_places {}
foreach id [array names source] {
  set place [source_place $id]
  if {$place ne {}} {
    lappend all_places $place
  }
}
foreach name [array names register_inst] {
  lappend all_places [centre $register_inst($name)]
}
set plan_centre [centroid $all_places]

# Items: cells by id and new registers by name, each with its nets
array set position {}
array set nets_of {}
foreach cell $cells {
  set id [lindex $cell 0]
  set nets_of($id) {}
  foreach {pin net} [lrange $cell 2 end] {
    lappend nets_of($id) $net
  }
  set position($id) $plan_centre
}
foreach register $registers {
  lassign $register kind name domain net
  if {$kind ne "new"} continue
  set nets_of(reg:$name) [list $net]
  foreach id [array names source] {
    if {$source($id) eq [list new $name]} {
      lappend nets_of(reg:$name) $id
    }
  }
  set position(reg:$name) $plan_centre
}

# Place of an item from the mean of every pin on its nets
proc relax {rounds} {
  global position nets_of net_loads net_driver
  for {set round 0} {$round < $rounds} {incr round} {
    foreach item [array names position] {
      if {[info exists ::placed($item)]} continue
      set places {}
      foreach net $nets_of($item) {
        foreach place [fixed_places $net] {
          lappend places $place
        }
        if {[info exists net_driver($net)] && $net_driver($net) ne $item} {
          lappend places $position($net_driver($net))
        }
        foreach load [expr {[info exists net_loads($net)] ? $net_loads($net) : {}}] {
          lassign $load owner pin
          if {$owner eq "register"} {
            if {[info exists position(reg:$pin)] && "reg:$pin" ne $item} {
              lappend places $position(reg:$pin)
            }
          } elseif {$owner ne $item} {
            lappend places $position($owner)
          }
        }
      }
      if {[llength $places]} {
        set position($item) [centroid $places]
      }
    }
  }
}

# Nearest free spare of a master to a place, taken from the free list
proc take_spare {master place {domain ""}} {
  global free spare_domain
  if {![info exists free($master)]} {
    return NULL
  }
  set best NULL
  set best_distance 1e18
  set best_index -1
  set index 0
  foreach inst $free($master) {
    if {$domain eq "" || $spare_domain([$inst getName]) eq $domain} {
      set gap [distance [centre $inst] $place]
      if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
        set best_index $index
      }
    }
    incr index
  }
  if {$best ne "NULL"} {
    set free($master) [lreplace $free($master) $best_index $best_index]
  }
  return $best
}

# New registers go on the nearest free spare flop of their clock domain to
# the places that their nets pull them to
relax 30
array set placed {}
array set spare_of {}
foreach register $registers {
  lassign $register kind name domain net
  if {$kind ne "new"} continue
  set inst [take_spare flop $position(reg:$name) $domain]
  if {$inst eq "NULL"} {
    utl::error MTL 4 "no free spare flop on $domain for $name"
  }
  set spare_of(reg:$name) $inst
  set register_inst($name) $inst
  set position(reg:$name) [centre $inst]
  set placed(reg:$name) 1
}

# Gates nearest to their fixed pins first, each then fixed for the rest
relax 30
set order {}
foreach cell $cells {
  set id [lindex $cell 0]
  set places {}
  foreach net $nets_of($id) {
    foreach place [fixed_places $net] {
      lappend places $place
    }
  }
  set gap [expr {[llength $places] ? 1e18 : 2e18}]
  foreach place $places {
    set gap [expr {min($gap, [distance $place $position($id)])}]
  }
  lappend order [list $id [lindex $cell 1] $gap]
}
foreach item [lsort -real -index 2 $order] {
  lassign $item id master
  set inst [take_spare $master $position($id)]
  if {$inst eq "NULL"} {
    utl::error MTL 5 "no free $master spare left for gate $id"
  }
  set spare_of($id) $inst
  set position($id) [centre $inst]
  set placed($id) 1
  relax 5
}

# ============================================================================
# Connections
# ============================================================================

global_route -start_incremental

set touched {}
array set net_of {}
array set kept_dont_touch {}

proc free_to_edit {inst} {
  if {[$inst isDoNotTouch]} {
    set ::kept_dont_touch([$inst getName]) $inst
    $inst setDoNotTouch 0
  }
}

proc free_net_to_edit {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    set ::kept_dont_touch(net:[$net getName]) $net
    $net setDoNotTouch 0
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    free_net_to_edit $old
    lappend ::touched $old
    $iterm disconnect
  }
  free_net_to_edit $net
  $iterm connect $net
  lappend ::touched $net
}

# Nearest tie cell of a polarity to a place
proc nearest_tie {value place} {
  global block
  set pattern [expr {$value ? "TIEHI*" : "TIELO*"}]
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set gap [distance [centre $inst] $place]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Plan nets driven in the database
foreach id [lsort [array names source]] {
  lassign $source($id) kind reference pin
  switch -- $kind {
    pin {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        utl::error MTL 6 "source $reference is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    new {
      set iterm [$register_inst($reference) findITerm QN]
    }
    net {
      set net_of($id) [$block findNet $reference]
      if {$net_of($id) eq "NULL"} {
        utl::error MTL 7 "source net $reference is not in the database"
      }
      continue
    }
    port {
      set net_of($id) [[$block findBTerm $reference] getNet]
      continue
    }
    constant {
      set net_of($id) [nearest_tie $reference $plan_centre]
      continue
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block metal_net_$id]
    free_to_edit [$iterm getInst]
    $iterm connect $net
    lappend touched $net
  }
  set net_of($id) $net
}

# Plan nets driven by spare gates
foreach cell $cells {
  lassign $cell id master output_pin output_net
  set net_of($output_net) [odb::dbNet_create $block metal_net_$output_net]
}

# Spare gates. Inputs that the plan does not name stay tied.
foreach cell $cells {
  lassign $cell id master output_pin
  set inst $spare_of($id)
  if {[[[$inst getMaster] findMTerm $output_pin] getIoType] ne "OUTPUT"} {
    utl::error MTL 11 "plan gate $id names $output_pin of $master as its output"
  }
  free_to_edit $inst
  foreach {pin net} [lrange $cell 2 end] {
    connect [$inst findITerm $pin] $net_of($net)
  }
}

# Registers. A changed register's D may come through a chain of buffers or
# delay cells with no other load, such as a crossing's hold padding. The new
# cone then drives the chain's head, so that the padding stays in the path.
set register_notes {}
foreach register $registers {
  lassign $register kind name domain net
  set inst $register_inst($name)
  free_to_edit $inst
  set sink [$inst findITerm D]
  set chain 0
  if {$kind eq "changed"} {
    while {1} {
      set old_net [$sink getNet]
      set driver [driver_of $old_net]
      if {$driver eq "NULL" || [$old_net getITermCount] != 2} break
      set master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} break
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set sink $input
        }
      }
      free_to_edit [$driver getInst]
      incr chain
    }
  }
  connect $sink $net_of($net)
  lappend register_notes [list $kind $name [$inst getName] [[$inst getMaster] getName] $chain]
}

# Marks taken off for the edit go back on
foreach key [array names kept_dont_touch] {
  $kept_dont_touch($key) setDoNotTouch 1
}

# ============================================================================
# Incremental routing
# ============================================================================

set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net isSpecial]} {
    utl::error MTL 8 "supply net [$net getName] was touched"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "metal: [llength $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt

# The notch keep-out of the frozen flow is drawn again for the route, since
# without it the router counts the notch edge as metal beside the notch pins
set die_points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
foreach point $die_points {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set inner {}
set missing {}
foreach point $die_points {
  lassign $point x y
  if {$x != [lindex $xs 0] && $x != [lindex $xs end] && $y != [lindex $ys 0] && $y != [lindex $ys end]} {
    lappend inner $point
  }
}
foreach corner [list [list [lindex $xs 0] [lindex $ys 0]] [list [lindex $xs 0] [lindex $ys end]] \
                     [list [lindex $xs end] [lindex $ys 0]] [list [lindex $xs end] [lindex $ys end]]] {
  if {[lsearch -exact $die_points $corner] < 0} {
    lappend missing $corner
  }
}
if {[llength $inner] != 1 || [llength $missing] != 1} {
  utl::error MTL 9 "die outline is not an L with one notch: $die_points"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch_obstructions {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set pitch [$layer getPitch]
  set x_a [expr {$inner_x + ($corner_x > $inner_x ? $pitch : -$pitch)}]
  set y_a [expr {$inner_y + ($corner_y > $inner_y ? $pitch : -$pitch)}]
  lappend notch_obstructions [odb::dbObstruction_create $block $layer \
    [expr {min($x_a, $corner_x)}] [expr {min($y_a, $corner_y)}] \
    [expr {max($x_a, $corner_x)}] [expr {max($y_a, $corner_y)}]]
}

set route_start [clock seconds]
detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

set moved_wires {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists start_wire($name)] && $start_wire($name) ne [wire_sign $net] \
      && [lsearch -exact $rerouted $name] < 0} {
    lappend moved_wires $name
  }
}
puts "metal: [llength $moved_wires] more nets rewired by the router"

set drc_file [open $reports/metal_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $reports/metal_antennas.rpt]
puts "metal: detailed route $route_seconds s, $route_violations violations, $antenna_violations antenna nets"

# ============================================================================
# Layout unchanged
# ============================================================================

set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists start_cell($name)] || $start_cell($name) ne $now} {
    incr moved
    puts "metal: $name differs from the start: $now"
  }
}
if {$moved || $count != [array size start_cell]} {
  utl::error MTL 10 "$moved cells changed and [expr {$count - [array size start_cell]}] added"
}

# ============================================================================
# Outputs
# ============================================================================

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

# The record names each spare used and each net routed again, which the
# metal check holds the layout to. The spare table beside it gives each
# spare's place, its part in the change and the farthest pin on the nets it
# joined, and the registers.
set record [open $out/metal_changes.txt w]
set table [open $out/metal_spares.txt w]
puts $record "# metal change record against [file tail $::env(METAL_START_ODB)], written by metal.tcl"
puts $table "# spares of the metal change, written by metal.tcl"
puts $table "# spare INSTANCE MASTER X_UM Y_UM ROLE FARTHEST_PIN_UM"
set farthest_all 0
foreach item [lsort -dictionary [array names spare_of]] {
  set inst $spare_of($item)
  set place [centre $inst]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_net $iterm] ne "NULL"} continue
    foreach other [pin_places $net] {
      set farthest [expr {max($farthest, [distance $place $other])}]
    }
  }
  set farthest_all [expr {max($farthest_all, $farthest)}]
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  puts $record [format "spare     %-32s %s" [$inst getName] $master]
  puts $table [format "spare    %-32s %-24s %9s %9s %-48s %8s" [$inst getName] $master \
    [microns $x] [microns $y] $item [microns $farthest]]
}
foreach name [lsort [concat $rerouted $moved_wires]] {
  puts $record "rerouted  $name"
}
close $record
puts $table "# register KIND NAME INSTANCE MASTER CELLS_AHEAD_OF_D"
foreach note $register_notes {
  puts $table [format "register %-8s %-44s %-44s %-24s %d" {*}$note]
}
close $table

set summary [open $reports/metal_summary.rpt w]
puts $summary [format "spares used      %5d" [array size spare_of]]
puts $summary [format "gates            %5d" [llength $cells]]
puts $summary [format "registers        %5d" [llength $registers]]
puts $summary [format "farthest pin     %9s um" [microns $farthest_all]]
puts $summary [format "nets rerouted    %5d" [llength $rerouted]]
puts $summary [format "nets moved       %5d by the router" [llength $moved_wires]]
puts $summary [format "route seconds    %5d" $route_seconds]
puts $summary [format "route violations %5d" $route_violations]
puts $summary [format "antenna nets     %5d" $antenna_violations]
close $summary
puts "metal: [array size spare_of] spares used, farthest pin [microns $farthest_all] um,\
  [llength $rerouted] nets rerouted and [llength $moved_wires] moved, $route_violations route violations"
