# ============================================================================
# wires.tcl
# Wire shapes of nets, as the ECO's route stages read them
# ============================================================================

# A shape is a via {via NAME X Y BOXES} or a wire {wire LAYER PATCH BOXES},
# where BOXES holds {layer x1 y1 x2 y2} for each layer that it covers and
# PATCH marks the router's small patches of metal.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes [list via [$via getName] $x $y $boxes]
    } else {
      set box [$shape getBox]
      set layer [[$shape getTechLayer] getName]
      lappend shapes [list wire $layer [$iterator isPatch] [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  return $shapes
}

proc shape_boxes {shape} { lindex $shape end }

proc touch {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer left bottom right top
      if {$layer eq $other_layer && $x1 <= $right && $left <= $x2 && $y1 <= $top && $bottom <= $y2} { return 1 }
    }
  }
  return 0
}

# The points at which a shape joins others, as the router's wires join:
# the ends of a wire's centre line, and a via's centre on each metal layer.
# A patch has none and joins what it overlaps.
proc shape_points {shape} {
  if {[lindex $shape 0] eq "via"} {
    lassign $shape kind name x y boxes
    set points {}
    foreach box $boxes {
      set layer [lindex $box 0]
      if {[string match M* $layer]} { lappend points [list $layer $x $y] }
    }
    return $points
  }
  lassign $shape kind layer patch boxes
  if {$patch} { return {} }
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  if {$x2 - $x1 > $y2 - $y1} {
    set half [expr {($y2 - $y1) / 2}]
    return [list [list $layer [expr {$x1 + $half}] [expr {$y1 + $half}]] [list $layer [expr {$x2 - $half}] [expr {$y1 + $half}]]]
  }
  set half [expr {($x2 - $x1) / 2}]
  list [list $layer [expr {$x1 + $half}] [expr {$y1 + $half}]] [list $layer [expr {$x1 + $half}] [expr {$y2 - $half}]]
}

proc patch {shape} { expr {[lindex $shape 0] eq "wire" && [lindex $shape 2]} }

proc on_line {point shape} {
  if {[lindex $shape 0] ne "wire" || [patch $shape]} { return 0 }
  lassign $point layer x y
  lassign [shape_points $shape] first last
  lassign $first line_layer x1 y1
  lassign $last line_layer x2 y2
  expr {$layer eq $line_layer && min($x1, $x2) <= $x && $x <= max($x1, $x2) && min($y1, $y2) <= $y && $y <= max($y1, $y2)}
}

proc connected {shape other} {
  if {[patch $shape] || [patch $other]} { return [touch [shape_boxes $shape] [shape_boxes $other]] }
  foreach point [shape_points $shape] { if {[on_line $point $other] || $point in [shape_points $other]} { return 1 } }
  foreach point [shape_points $other] { if {[on_line $point $shape]} { return 1 } }
  return 0
}

proc point_in {point boxes} {
  lassign $point layer x y
  foreach box $boxes {
    lassign $box box_layer x1 y1 x2 y2
    if {$layer eq $box_layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { return 1 }
  }
  return 0
}

proc anchored {shape boxes} {
  if {[patch $shape]} { return 0 }
  foreach point [shape_points $shape] { if {[point_in $point $boxes]} { return 1 } }
  return 0
}

set frozen_layers {M5 V5 M6}

proc frozen {shape} {
  global frozen_layers
  foreach box [shape_boxes $shape] { if {[lindex $box 0] in $frozen_layers} { return 1 } }
  return 0
}

# Shapes become special wires of the net, and its regular wire goes.
proc hold {net shapes} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {![llength $shapes]} return
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [[ord::get_db_tech] findVia $name]
      if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign [lindex [shape_boxes $shape] 0] layer x1 y1 x2 y2
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
}

