# ----------------------------------------------------------------------------
# write_abstract.tcl : LEF abstract of the routed block, in the L outline
# ----------------------------------------------------------------------------

source $::env(FLOW_FLOORPLAN_TCL)
read_db $::env(VIEW_ODB)

set lef $::env(VIEW_DIR)/sueca_tsu.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign $floorplan_notch notch_x notch_y

# ----------------------------------------------------------------------------
# Pins on the notch edges
# ----------------------------------------------------------------------------

# These pins stop short of the edge, so the strip between them and the
# notch stays open where each pin is reached from outside.
set gap    $floorplan_notch_gap
set margin 0.024
array set openings {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x0 >= $notch_x - $gap && abs($y1 - $notch_y) <= $gap + 1e-6} {
        lappend openings($layer,lower) [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      } elseif {$y0 >= $notch_y - $gap && abs($x1 - $notch_x) <= $gap + 1e-6} {
        lappend openings($layer,vertical) [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
      }
    }
  }
}

# Pieces of the span from start to end that no opening covers
proc closed_pieces {start end openings} {
  set pieces {}
  set from $start
  foreach opening [lsort -real -index 0 $openings] {
    lassign $opening low high
    if {$low > $from} {
      lappend pieces [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $end} {
    lappend pieces [list $from $end]
  }
  return $pieces
}

# ----------------------------------------------------------------------------
# L outline
# ----------------------------------------------------------------------------

# The abstract blocks each layer over the whole bounding box. The kit's
# technology LEF has no overlap layer, so the notch is given back by drawing
# these obstructions in the L outline: a shrunk L, and the strips along the
# notch edges with openings at the pins.
set inner_x [expr {$notch_x - $gap}]
set inner_y [expr {$notch_y - $gap}]
proc rect {x0 y0 x1 y1} {
  format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $y0 $x1 $y1
}

set file [open $lef]
set text [read $file]
close $file

set box [format "     RECT  0 0 %g %g ;\n" $width $height]
set result ""
set cut 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set current $layer
  }
  if {"$line\n" ne $box} {
    append result $line \n
    continue
  }
  incr cut
  append result [rect 0 0 $width $inner_y]
  append result [rect 0 $inner_y $inner_x $height]
  set lower    [expr {[info exists openings($current,lower)] ? $openings($current,lower) : {}}]
  set vertical [expr {[info exists openings($current,vertical)] ? $openings($current,vertical) : {}}]
  foreach piece [closed_pieces $inner_x $width $lower] {
    append result [rect [lindex $piece 0] $inner_y [lindex $piece 1] $notch_y]
  }
  foreach piece [closed_pieces $notch_y $height $vertical] {
    append result [rect $inner_x [lindex $piece 0] $notch_x [lindex $piece 1]]
  }
}
if {$cut == 0} {
  utl::error FLW 120 "abstract: no obstruction over the bounding box to cut to the L"
}
set file [open $lef w]
puts -nonewline $file $result
close $file
puts "abstract: $cut obstructions cut to the L outline"
