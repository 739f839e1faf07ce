# ============================================================================
# route.tcl
# Routing of the ECO's nets around the held base wires
# ============================================================================
# The session reads the placed DEF, never the database, and only its routed
# DEF is kept: scripts/eco_splice.py takes the new wires into the placed
# DEF. Every net that the ECO leaves alone becomes a special net here, so
# that the routers see its wires as fixed shapes and cannot move them.

set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(ECO_PLACED)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Nets and cells of the ECO
# ----------------------------------------------------------------------------
set kinds     [dict create]
set lost      [dict create]
set gained    [dict create]
set new_cells {}
set listing [open $::env(ECO_NETS)]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [lassign $line record name]
  switch $record {
    cell   { lappend new_cells [$block findInst $name] }
    net    { dict set kinds $name [lindex $fields 0] }
    lost   { dict lappend lost $name $fields }
    gained { dict lappend gained $name $fields }
  }
}
close $listing

proc pin_of {pin} {
  global block
  lassign $pin inst_name mterm
  if {$inst_name eq "PIN"} { return [$block findBTerm $mterm] }
  [$block findInst $inst_name] findITerm $mterm
}

proc pin_boxes {pins} {
  set boxes {}
  foreach pin $pins {
    set term [pin_of $pin]
    if {[lindex $pin 0] eq "PIN"} {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  return $pins
}

source flow/vxb_lane_pair_eco/wires.tcl

# A shape that leads nowhere: a via with a side that meets nothing, or a
# wire with an end that meets nothing and at most one neighbour
proc loose {shape shapes anchors} {
  set free 0
  foreach point [shape_points $shape] {
    if {[point_in $point $anchors]} continue
    set joined 0
    foreach other $shapes {
      if {$other eq $shape || [patch $other]} continue
      if {$point in [shape_points $other] || [on_line $point $other]} { set joined 1; break }
    }
    if {!$joined} { set free 1; break }
  }
  if {!$free} { return 0 }
  if {[lindex $shape 0] eq "via"} { return 1 }
  set neighbours 0
  foreach other $shapes {
    if {$other ne $shape && ![patch $other] && [connected $shape $other]} { incr neighbours }
  }
  expr {$neighbours <= 1}
}

# The vias on pins that a net lost are cut, with the net's wires on M1 and
# M2 over those pins, and then every piece of wire that no longer leads
# anywhere, up to a joint, a pin or a frozen shape, so that no stub of the
# net shuts the pin in for its new net. A wire that ran over such a pin
# leaves the net in pieces, which the new wire joins. Where the cut leaves a frozen
# via bare below, the pieces that led down from it stay, as a stub for the
# new wire to join, since a bare via breaks the minimum area. Returns the
# kept shapes and the stubs, and lists the cut shapes for the splice.
proc cut {net shapes lost_boxes anchors} {
  set pin_spans {}
  foreach box $lost_boxes {
    lassign $box layer x1 y1 x2 y2
    lappend pin_spans [list M1 $x1 $y1 $x2 $y2] [list M2 $x1 $y1 $x2 $y2]
  }
  set kept {}
  set cut_vias {}
  set cut_wires {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via" && [anchored $shape $lost_boxes]} {
      if {[frozen $shape]} { error "[$net getName] has a frozen via on a pin that it lost" }
      lappend cut_vias $shape
    } elseif {[lindex $shape 0] eq "wire" && ![patch $shape] && [touch [shape_boxes $shape] $pin_spans]} {
      lappend cut_wires $shape
    } else {
      lappend kept $shape
    }
  }
  if {![llength $cut_vias] && ![llength $cut_wires]} { return [list $shapes {}] }

  set removed {}
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach shape $kept {
      if {[patch $shape] || [frozen $shape] || ([lindex $shape 0] eq "wire" && [anchored $shape $anchors])} continue
      if {![loose $shape $kept $anchors]} continue
      set kept [lmap other $kept { if {$other eq $shape} continue; set other }]
      lappend removed $shape
      set pruned 1
    }
  }
  foreach shape $kept {
    if {![patch $shape]} continue
    set joined 0
    foreach other $kept { if {$other ne $shape && ![patch $other] && [connected $shape $other]} { set joined 1; break } }
    if {!$joined} { lappend removed $shape }
  }
  set kept [lmap shape $kept { if {$shape in $removed} continue; set shape }]

  set stubs {}
  foreach shape $kept {
    if {[lindex $shape 0] ne "via" || ![frozen $shape]} continue
    set low [lindex [lsort -index 0 [lmap point [shape_points $shape] { if {[lindex $point 0] ni {M2 M3 M4}} continue; set point }]] 0]
    if {$low eq ""} continue
    set joined 0
    foreach other $kept {
      if {$other ne $shape && ![frozen $other] && ([on_line $low $other] || $low in [shape_points $other])} { set joined 1; break }
    }
    if {$joined} continue
    set grown [list $shape]
    set added 1
    while {$added} {
      set added 0
      set rest {}
      foreach gone $removed {
        set reached 0
        foreach member $grown { if {[connected $gone $member]} { set reached 1; break } }
        if {$reached} {
          lappend grown $gone
          lappend stubs $gone
          set added 1
        } else {
          lappend rest $gone
        }
      }
      set removed $rest
    }
  }
  set trimmed 1
  while {$trimmed} {
    set trimmed 0
    foreach shape $stubs {
      if {[lindex $shape 0] ne "via" || ![loose $shape [concat $kept $stubs] $anchors]} continue
      set stubs [lmap other $stubs { if {$other eq $shape} continue; set other }]
      lappend removed $shape
      set trimmed 1
    }
  }
  record_cuts $net [concat $cut_vias $cut_wires $removed]
  return [list [concat $kept $stubs] $stubs]
}

proc record_cuts {net shapes} {
  global cuts
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      puts $cuts [list via [$net getName] {*}[lrange $shape 1 3]]
    } else {
      puts $cuts [list wire [$net getName] {*}[lindex [shape_boxes $shape] 0]]
    }
  }
}

# The pieces of a net's wires that touch each other, as lists of shapes
proc pieces {shapes} {
  set left $shapes
  set result {}
  while {[llength $left]} {
    set piece [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach shape $left {
        set joined 0
        foreach member $piece {
          if {[connected $shape $member]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          lappend piece $shape
          set grown 1
        } else {
          lappend rest $shape
        }
      }
      set left $rest
    }
    lappend result $piece
  }
  return $result
}

# The wire of a piece that takes a port: the nearest to a point of six
# pitches or more on M2 to M4, else the longest there
proc port_wire {piece x y} {
  global tech
  set port ""
  set best 1e30
  foreach shape $piece {
    if {[lindex $shape 0] ne "wire" || [patch $shape] || [lindex $shape 1] ni {M2 M3 M4}} continue
    lassign [lindex [shape_boxes $shape] 0] layer x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set distance [expr {abs(($x1 + $x2) / 2 - $x) + abs(($y1 + $y2) / 2 - $y)}]
    if {$length < 6 * [[$tech findLayer $layer] getPitch]} { set distance [expr {1e9 - $length}] }
    if {$distance < $best} {
      set best $distance
      set port $shape
    }
  }
  return $port
}

# A port of the extension net on the middle of a wire of a piece, so that
# the new wire ends on the old one. The two ends of the wire stay held, and
# the router reaches the port clear of them. A short wire becomes a port
# whole. Returns the ends as held shapes.
proc add_port {net port} {
  global tech
  lassign [lindex [shape_boxes $port] 0] layer x1 y1 x2 y2
  set pitch [[$tech findLayer $layer] getPitch]
  set margin [expr {2 * $pitch}]
  if {max($x2 - $x1, $y2 - $y1) < 6 * $pitch} {
    set ends {}
    set box [list $x1 $y1 $x2 $y2]
  } elseif {$x2 - $x1 > $y2 - $y1} {
    set ends [list [list wire $layer 0 [list [list $layer $x1 $y1 [expr {$x1 + $margin}] $y2]]] \
                   [list wire $layer 0 [list [list $layer [expr {$x2 - $margin}] $y1 $x2 $y2]]]]
    set box [list [expr {$x1 + $margin}] $y1 [expr {$x2 - $margin}] $y2]
  } else {
    set ends [list [list wire $layer 0 [list [list $layer $x1 $y1 $x2 [expr {$y1 + $margin}]]]] \
                   [list wire $layer 0 [list [list $layer $x1 [expr {$y2 - $margin}] $x2 $y2]]]]
    set box [list $x1 [expr {$y1 + $margin}] $x2 [expr {$y2 - $margin}]]
  }
  set bterm [odb::dbBTerm_create $net "[$net getName]_port_[llength [$net getBTerms]]"]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
  dict lappend ::port_shapes [$net getName] [list wire $layer 0 [list [list $layer {*}$box]]]
  return $ends
}

# ----------------------------------------------------------------------------
# Nets over the new cells
# ----------------------------------------------------------------------------
# The base wires on M1, V1 and M2 over a new cell can shut its pins in.
# Unchanged nets with such wires and none on the frozen layers are wired
# anew with the ECO's nets. Those with frozen wires stay held.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set reach 0
set cell_bins [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      dict lappend cell_bins "$x $y" [list AREA $x1 $y1 $x2 $y2]
    }
  }
}

proc near_new_cell {shapes} {
  global bin cell_bins
  foreach shape $shapes {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {M1 V1 M2}} continue
      for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
          if {![dict exists $cell_bins "$x $y"]} continue
          if {[touch [list [list AREA $x1 $y1 $x2 $y2]] [dict get $cell_bins "$x $y"]]} { return 1 }
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Held, cut and new wires
# ----------------------------------------------------------------------------
set cuts [open $stage_dir/cuts.txt w]
puts $cuts "# wires and vias cut from nets that lost pins, and the width of each layer"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $cuts [list width [$layer getName] [$layer getWidth]] }
}
set routed_nets [open $stage_dir/routed_nets.txt w]
puts $routed_nets "# net routed here, and the net whose wires it joins"

set counts [dict create held 0 new 0 rewire 0 extend 0 released 0 kept_over 0]
set releasable [dict create]
set port_shapes [dict create]
set parents [dict create]
set extensions 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "held"}]
  set shapes [wire_shapes $net]
  switch $kind {
    held {
      if {[near_new_cell $shapes]} {
        if {[llength [lmap shape $shapes { if {![frozen $shape]} continue; set shape }]]} {
          dict incr counts kept_over
        } else {
          hold $net {}
          puts $routed_nets [list $name $name]
          dict incr counts released
          continue
        }
      }
      hold $net $shapes
      $net setSpecial
      dict incr counts held
      if {![llength [lmap shape $shapes { if {![frozen $shape]} continue; set shape }]]} { dict set releasable $name 1 }
    }
    new -
    rewire {
      hold $net {}
      puts $routed_nets [list $name $name]
      dict incr counts $kind
    }
    extend {
      # The net keeps its pins and wires, less what its lost pins alone
      # needed, as a special net. A net of its own takes its new pins, the
      # old pins that the cut left without wire, and a port on each piece
      # of the held wires, and the splice adds the wires of that net to the
      # net. Where a piece cannot take a port, its pins go to that net and
      # the piece is cut as well.
      dict incr counts extend
      set lost_pins [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
      set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
      set old_pins [lmap pin [net_pins $net] { if {$pin in $new_pins} continue; set pin }]
      lassign [cut $net $shapes [pin_boxes $lost_pins] [pin_boxes $old_pins]] shapes stubs
      set pieces [pieces $shapes]
      set orphans {}
      foreach pin $old_pins {
        if {[lindex $pin 0] eq "PIN"} continue
        set boxes [pin_boxes [list $pin]]
        set reached 0
        foreach shape $shapes { if {[anchored $shape $boxes]} { set reached 1; break } }
        if {!$reached} { lappend orphans $pin }
      }
      if {![llength $new_pins] && ![llength $orphans] && [llength $pieces] <= 1 && ![llength $stubs]} {
        hold $net $shapes
        $net setSpecial
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $new_pins {
        set box [[pin_of $pin] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {[llength $new_pins] ? $sum_x / [llength $new_pins] : 0}]
      set y [expr {[llength $new_pins] ? $sum_y / [llength $new_pins] : 0}]
      set extension [odb::dbNet_create $block "eco_extension_[incr extensions]"]
      foreach pin [concat $new_pins $orphans] {
        set iterm [pin_of $pin]
        $iterm disconnect
        $iterm connect $extension
      }
      set held {}
      foreach piece $pieces {
        set port [port_wire $piece $x $y]
        set stub_wires [lmap shape $piece { if {$shape ni $stubs || [lindex $shape 0] ne "wire"} continue; set shape }]
        if {[llength $stub_wires]} { set port [port_wire $stub_wires $x $y] }
        set frozen_piece [llength [lmap shape $piece { if {![frozen $shape]} continue; set shape }]]
        if {$port ne "" && !$frozen_piece} {
          lassign [lindex [shape_boxes $port] 0] layer x1 y1 x2 y2
          if {max($x2 - $x1, $y2 - $y1) < 6 * [[$tech findLayer $layer] getPitch]} { set port "" }
        }
        if {$port ne ""} {
          lappend held {*}[lmap shape $piece { if {$shape eq $port} continue; set shape }] {*}[add_port $extension $port]
          continue
        }
        if {$frozen_piece} { error "$name has a piece of frozen wire without a wire on M2 to M4 to join" }
        record_cuts $net $piece
        foreach pin $old_pins {
          if {[lindex $pin 0] ne "PIN" && [touch [pin_boxes [list $pin]] [concat {*}[lmap shape $piece { shape_boxes $shape }]]]} {
            set iterm [pin_of $pin]
            $iterm disconnect
            $iterm connect $extension
          }
        }
      }
      hold $net $held
      $net setSpecial
      dict set parents $extension $net
      puts $routed_nets [list [$extension getName] $name]
    }
  }
}
close $cuts
puts "eco route: [dict get $counts held] nets held, [dict get $counts new] new, [dict get $counts rewire] wired anew,\
  [dict get $counts extend] extended, [dict get $counts released] released over new cells\
  ([dict get $counts kept_over] held there for their frozen wires)"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The new wires keep to M2 to M4, below the frozen layers. Held nets that
# still meet a new wire in a violation are released and wired anew with
# the ECO's nets in the next round, unless they reach the frozen layers.
proc violation_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pairs {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend pairs [lmap match [regexp -all -inline {net:(\S+)} $entry] { if {[string match net:* $match]} continue; set match }]
  }
  return $pairs
}

proc route_rounds {rounds} {
  global block stage_dir releasable routed_nets
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {!$violations} break
    set released {}
    foreach nets [violation_nets $stage_dir/drc.rpt] {
      set routed [llength [lmap name $nets { if {[[$block findNet $name] isSpecial]} continue; set name }]]
      if {!$routed} continue
      foreach name $nets {
        if {![dict exists $releasable $name] || $name in $released} continue
        set net [$block findNet $name]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        dict unset releasable $name
        puts $routed_nets [list $name $name]
        lappend released $name
      }
    }
    puts "eco route: round $round leaves $violations violations, [llength $released] held nets in them released"
    if {![llength $released] && [info exists last] && $violations >= $last} break
    set last $violations
    if {[llength $released]} { global_route -allow_congestion }
  }
  return $violations
}

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion
route_rounds 8
write_def $stage_dir/extended.def

# ----------------------------------------------------------------------------
# Second pass on the joined nets
# ----------------------------------------------------------------------------
# Most faults left so far lie between an extension and the wires of its own
# net. Each extension now joins its net, as the splice will join them, and
# the new nets are routed once more around the whole of it. The splice takes
# the extensions' wires from the first pass and the rest from the second.
dict for {extension net} $parents {
  set shapes [concat [wire_shapes $extension] [expr {[dict exists $port_shapes [$extension getName]] ?
                                                     [dict get $port_shapes [$extension getName]] : {}}]]
  set wire [$extension getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} { set via [$block findVia $name] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign [lindex [shape_boxes $shape] 0] layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  foreach iterm [$extension getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$extension getBTerms] { odb::dbBTerm_destroy $bterm }
  odb::dbNet_destroy $extension
}
set violations [route_rounds 4]
puts "eco route: $violations faults left in this session"

close $routed_nets
write_def $stage_dir/routed.def
