# ----------------------------------------------------------------------------
# outline.tcl : notch keep-out and pin placement
# ----------------------------------------------------------------------------

source $::env(FLOW_FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The die is the L polygon, so the notch has no rows. The router and the
# placer still work over the bounding box, so the notch gets a placement
# blockage and one on every routing layer. Each routing blockage starts one
# track pitch of its layer inside the notch. That is as far as the end of a
# pin on the notch edge must stay from other metal, and it leaves no room for
# a wire. One spacing was seen to be too little, since the line-end rules ask
# for more.
lassign $floorplan_notch notch_x0 notch_y0 notch_x1 notch_y1
set x0 [expr {round($notch_x0 * $dbu)}]
set y0 [expr {round($notch_y0 * $dbu)}]
set x1 [expr {round($notch_x1 * $dbu)}]
set y1 [expr {round($notch_y1 * $dbu)}]

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set pitch [$layer getPitch]
    odb::dbObstruction_create $block $layer [expr {$x0 + $pitch}] [expr {$y0 + $pitch}] $x1 $y1
  }
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of one span in the order of their patterns, buses by bit
proc span_ports {block patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ports $name] < 0} {
        regexp {\[(\d+)\]$} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend matched [list $bit $name]
        unset bit
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Pin centres are spread evenly over a span and snapped to the layer's
# routing tracks, at least the given number of tracks apart.
set assigned {}
foreach span $floorplan_spans {
  lassign $span name edge layer fixed from to patterns
  set ports [span_ports $block $patterns]
  set count [llength $ports]
  if {$count == 0} {
    utl::error FLW 103 "floorplan: pin span $name matches no port"
  }

  set pitch [expr {$floorplan_pitch * $floorplan_tracks}]
  if {$count > 1} {
    set step [expr {($to - $from) / ($count - 1)}]
    if {$step < $pitch} {
      utl::error FLW 104 "floorplan: $count pins of $name need [expr {$pitch * ($count - 1)}] um, the span has [expr {$to - $from}]"
    }
  } else {
    set step 0.0
  }

  # Each pin lies wholly inside the die, so no pin shape enters the notch or
  # leaves the die.
  set depth [expr {$floorplan_pitch * 4}]
  set width 0.024
  switch $edge {
    bottom         { set inward {0 1} }
    left           { set inward {1 0} }
    notch_lower    { set inward {0 -1} }
    notch_vertical { set inward {-1 0} }
  }
  lassign $inward dx dy
  if {$dx == 0} {
    set size [list $width $depth]
  } else {
    set size [list $depth $width]
  }

  # The router takes the outside of the L for an obstruction of wide metal,
  # so a pin on a notch edge stops that spacing short of it. Touching the
  # edge, each such pin was a short.
  set inset 0.0
  if {$edge in {notch_lower notch_vertical}} {
    set inset $floorplan_notch_gap
  }

  set position $from
  foreach port $ports {
    set along [expr {0.012 + round(($position - 0.012) / $floorplan_pitch) * $floorplan_pitch}]
    if {$dx == 0} {
      set location [list $along [expr {$fixed + $dy * ($depth / 2 + $inset)}]]
    } else {
      set location [list [expr {$fixed + $dx * ($depth / 2 + $inset)}] $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    lappend assigned $port
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %-14s %3d pins on %-14s %s %8.3f to %8.3f" \
    $name $count $edge $layer $from $to]
}

# Every port needs a span
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    utl::error FLW 105 "floorplan: port [$bterm getName] has no pin span"
  }
}
