# ============================================================================
# place.tcl
# Netlist edit and placement of the ECO on the routed lane pair
# ============================================================================

source flow/common/setup.tcl
source flow/vxb_lane_pair/reports.tcl

set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Base cells and nets
# ----------------------------------------------------------------------------
# Names and states of the base's cells, which every later step holds, and
# the pins of every base net, against which the route stage tells the nets
# that changed. Fillers go for now, and the final stage puts back those
# that stay clear of the new cells.
set listing [open $stage_dir/fillers.txt w]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    puts $listing [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $listing
remove_fillers

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  lsort $pins
}

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}

proc hold_base_cells {} {
  global block base_status
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc free_base_cells {} {
  global block base_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $base_status $name]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

proc new_cells {} {
  global block base_status
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_status [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# A net whose base wires reach M5 or M6 keeps them, so the edit joins such
# nets only where no other net serves.
set upper_wired_nets [dict create]

proc upper_wired {net} {
  global upper_wired_nets
  if {[dict exists $upper_wired_nets $net]} { return [dict get $upper_wired_nets $net] }
  set upper [upper_wired_now $net]
  dict set upper_wired_nets $net $upper
  return $upper
}

proc upper_wired_now {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers { if {$layer in {M5 M6}} { return 1 } }
  }
  return 0
}

# The floorplan's rooms for the ECO in the grant channels are opened to the
# placer.
set rooms 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr rooms
}
puts "eco: $rooms rooms opened"

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
# New cells and the pins that change net, from the edit list, where "-"
# leaves a base gate's output open. New names escape their brackets as the
# base's do, or the DEF names pins that extraction cannot find.
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line kind name item net_name
  if {$kind eq "cell"} {
    regsub -all {([][])} $name {\\\1} name
    odb::dbInst_create $block [$db findMaster $item] $name
    continue
  }
  set pin [[$block findInst $name] findITerm $item]
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  if {$net_name eq "-"} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  $pin connect $net
}
close $edits

# Each new cell moves to the weighted mean place of the cells that it
# shares a net with, pass after pass, so that cells which meet only new
# cells settle between the base cells at either end of their cone. A net
# of n pins weighs 1 / (n - 1), so that the force and other wide nets do
# not draw the gates on the grant loop away from it, and a base net weighs
# four times as much, because the new cells load the base's weak drivers
# on the grant loop, where a new net's driver can be sized. The clock, scan
# enable and supplies do not pull.
set base_weight 4.0
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pull_to_neighbours {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    foreach inst [new_cells] {
      if {[dict exists $::in_line [$inst getName]]} continue
      set sum_x 0.0
      set sum_y 0.0
      set weights 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
        set pins [$net getITerms]
        if {[llength $pins] < 2} continue
        set weight [expr {([dict exists $::base_pins [$net getName]] ? $::base_weight : 1.0) / ([llength $pins] - 1)}]
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
          lassign [centre $neighbour] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set weights [expr {$weights + $weight}]
        }
      }
      if {$weights == 0} continue
      set box [$inst getBBox]
      set x [expr {round($sum_x / $weights) - ([$box xMax] - [$box xMin]) / 2}]
      set y [expr {round($sum_y / $weights) - ([$box yMax] - [$box yMin]) / 2}]
      lassign [$inst getLocation] old_x old_y
      if {[$inst getPlacementStatus] eq "UNPLACED" || $x != $old_x || $y != $old_y} { incr moved }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {!$moved} break
  }
  set unplaced [llength [lmap inst [new_cells] { if {[$inst getPlacementStatus] ne "UNPLACED"} continue; set inst }]]
  if {$unplaced} { error "$unplaced new cells share no net with a placed cell" }
}

# A new gate cut into a base net whose driver lies 10 um or more from the
# loads that it took over sits halfway between them, and stays there while
# the others are pulled. Pulled towards its cone, such a gate on the grant
# loop doubled the base net's long wire.
set in_line [dict create]
set in_line_reach [expr {10 * $dbu}]
foreach inst [new_cells] {
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
  if {[llength $outputs] != 1 || [lindex $outputs 0] eq "NULL"} continue
  set output [lindex $outputs 0]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $loads]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $base_pins [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![dict exists $base_status [$driver getName]]} continue
    set taken 0
    foreach load $loads {
      if {[list [[$load getInst] getName] [[$load getMTerm] getName]] in [dict get $base_pins [$net getName]]} { incr taken }
    }
    if {$taken != [llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [centre [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [centre $driver] driver_x driver_y
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $in_line_reach} break
    set box [$inst getBBox]
    $inst setLocation [expr {($driver_x + $load_x) / 2 - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {($driver_y + $load_y) / 2 - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    dict set in_line [$inst getName] 1
    break
  }
}
puts "eco: [dict size $in_line] new gates in line with base nets"

pull_to_neighbours 50

# The held base wires leave the new nets few tracks, so the new cells are
# spread before they are made legal: each takes the nearest bin of 2.16 by
# 1.08 um whose free area new cells fill to under a tenth, the cells with
# the least slack first, so that they stay closest to their pulled places.
# Denser, the router left faults among the new nets in the queues' corner
# of each lane.
proc area_in {areas bin} {
  expr {[dict exists $areas $bin] ? [dict get $areas $bin] : 0.0}
}

proc spread {bin_width bin_height share} {
  global block base_status
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $base_status [$inst getName]] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin_width}]} {$x * $bin_width < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $bin_height}]} {$y * $bin_height < [$box yMax]} {incr y} {
        set width [expr {min([$box xMax], ($x + 1) * $bin_width) - max([$box xMin], $x * $bin_width)}]
        set height [expr {min([$box yMax], ($y + 1) * $bin_height) - max([$box yMin], $y * $bin_height)}]
        dict set used "$x $y" [expr {[area_in $used "$x $y"] + double($width) * $height}]
      }
    }
  }
  set core [$block getCoreArea]
  set last_x [expr {[$core xMax] / $bin_width - 1}]
  set last_y [expr {[$core yMax] / $bin_height - 1}]
  set first_y [expr {([$core yMin] + $bin_height - 1) / $bin_height}]
  set bin_area [expr {double($bin_width) * $bin_height}]
  set filled [dict create]
  foreach inst [critical_first] {
    lassign [centre $inst] x y
    set home_x [expr {min(max($x / $bin_width, 0), $last_x)}]
    set home_y [expr {min(max($y / $bin_height, $first_y), $last_y)}]
    set box [$inst getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set best ""
    for {set ring 0} {$ring < 64 && $best eq ""} {incr ring} {
      set best_cost 1e30
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set bin_x [expr {$home_x + $dx}]
          set bin_y [expr {$home_y + $dy}]
          if {$bin_x < 0 || $bin_x > $last_x || $bin_y < $first_y || $bin_y > $last_y} continue
          set free [expr {$bin_area - [area_in $used "$bin_x $bin_y"]}]
          if {[area_in $filled "$bin_x $bin_y"] + $area > $share * $free} continue
          set cost [expr {abs($dx) * $bin_width + abs($dy) * $bin_height}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $bin_x $bin_y]
          }
        }
      }
    }
    if {$best eq ""} continue
    lassign $best bin_x bin_y
    dict set filled "$bin_x $bin_y" [expr {[area_in $filled "$bin_x $bin_y"] + $area}]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + ($bin_x - $home_x) * $bin_width}] [expr {$location_y + ($bin_y - $home_y) * $bin_height}]
  }
}

proc critical_first {} {
  estimate_parasitics -placement
  set cells {}
  foreach inst [new_cells] {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
    }
    lappend cells [list $slack [$inst getName] $inst]
  }
  lmap cell [lsort -real -index 0 [lsort -index 1 $cells]] { lindex $cell 2 }
}

spread [expr {round(2.16 * $dbu)}] [expr {round(1.08 * $dbu)}] 0.1

set new_flops {}
foreach inst [new_cells] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
puts "eco: [llength [new_cells]] new cells, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each new flop hangs on the nearest leaf buffer of the ungated core tree
# that already drives scan flops, so that the tree keeps its buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks && [clock_port $net] eq "clk_core"} { lappend leaves $driver $net }
}
if {![llength $leaves]} { error "no leaf buffer of clk_core found" }

foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach {buffer net} $leaves {
    lassign [centre $buffer] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ([upper_wired $net] ? 1e9 : 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "eco: %s on %s, %.1f um away" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan enable leaves
# ----------------------------------------------------------------------------
# The edit ties the new flops to the scan_en port's own net. Each moves to
# the nearest net of the port's buffer tree that already drives scan
# enables, so that the port keeps its load. The tree holds inverter pairs,
# so only nets of the port's own polarity count.
set scan_enable_leaves {}
set front [list [list [$block findNet scan_en] 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net inverted
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && $inst ni $new_flops} { incr enables }
      if {[regexp {^(BUF|INV)} $master kind]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
    set driver [driver_of $net]
    if {$enables && !$inverted && $driver ne ""} { lappend scan_enable_leaves $driver $net }
  }
  set front $next
}
if {![llength $scan_enable_leaves]} { error "no buffer of the scan_en tree drives scan enables" }

foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach {buffer net} $scan_enable_leaves {
    lassign [centre $buffer] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ([upper_wired $net] ? 1e9 : 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set enable_pin [$flop findITerm SE]
  $enable_pin disconnect
  $enable_pin connect $best
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# New flops join the core chains in pairs, each pair between the two
# neighbouring chain members that it lengthens least. SDFH drives only QN,
# so two flops keep the inversion count of the rest of the chain. A flop
# with no partner within 20 um gets an inverter behind it for the same
# reason.
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [clock_port $clock] eq "clk_core"} { lappend core_flops $inst }
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set pair_reach [expr {20 * $dbu}]
set waiting $new_flops
set groups {}
while {[llength $waiting]} {
  set first [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  set nearest [lindex [lsort -real -index 1 [lmap other $waiting { list $other [distance $first $other] }]] 0]
  if {![llength $nearest] || [lindex $nearest 1] > $pair_reach} {
    lappend groups [list $first]
    continue
  }
  lappend groups [list $first [lindex $nearest 0]]
  set waiting [lsearch -all -inline -not -exact $waiting [lindex $nearest 0]]
}

set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set index 0
foreach group $groups {
  set head [lindex $group 0]
  set tail [lindex $group end]
  set best ""
  set best_cost 1e30
  foreach member $core_flops {
    set scan_net [[$member findITerm SI] getNet]
    set previous [driver_of $scan_net]
    if {$previous eq ""} continue
    set cost [expr {[distance $previous $head] + [distance $tail $member] - [distance $previous $member] +
                    ([upper_wired $scan_net] ? 1e9 : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $member
    }
  }
  set scan_input [$best findITerm SI]
  set scan_net [$scan_input getNet]
  foreach flop $group {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
  }
  if {[llength $group] == 1} {
    set inverter [odb::dbInst_create $block $inverter_master "eco_scan_inverter_[incr index]"]
    lassign [$tail getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $scan_net
    set scan_net [odb::dbNet_create $block "eco_scan_inverter_${index}_net"]
    [$inverter findITerm Y] connect $scan_net
  }
  $scan_input disconnect
  $scan_input connect $scan_net
  puts [format "eco: scan %s before %s, %.1f um longer" [join [lmap flop $group { $flop getName }] ", "] \
    [$best getName] [expr {$best_cost / double($dbu)}]]
}
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The route stage holds the wires of nets that reach M5 or M6, and their
# wires on M1 and M2 can shut in the pins of a new cell below them. A new
# cell that lands under one is moved off it: the stretch of its row under
# the wire is blocked, and the cells are made legal again, until none is
# left under one.
set low_shapes [dict create]
set bin [expr {4 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![upper_wired $net]} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[[[$shape getTechVia] getBottomLayer] getName] ne "M1"} continue
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} continue
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    dict lappend low_shapes "[expr {[$shape xMin] / $bin}] [expr {[$shape yMin] / $bin}]" $box
  }
}

proc under_frozen_wire {inst} {
  global low_shapes bin
  set box [$inst getBBox]
  set found {}
  for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {![dict exists $low_shapes "$x $y"]} continue
      foreach shape [dict get $low_shapes "$x $y"] {
        lassign $shape x1 y1 x2 y2
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} { lappend found $shape }
      }
    }
  }
  return $found
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]

proc legalize_new_cells {} {
  global block row_height row_base
  set keep_outs {}
  for {set round 0} {$round < 40} {incr round} {
    hold_base_cells
    detailed_placement
    free_base_cells
    set moved 0
    foreach inst [new_cells] {
      set shapes [under_frozen_wire $inst]
      if {![llength $shapes]} continue
      incr moved
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set row [expr {(($y1 + $y2) / 2 - $row_base) / $row_height}]
        set bottom [expr {$row_base + $row * $row_height}]
        lappend keep_outs [odb::dbBlockage_create $block $x1 $bottom $x2 [expr {$bottom + $row_height}]]
      }
    }
    puts "eco: placement round $round, $moved new cells under frozen wires"
    if {!$moved} break
  }
  if {$moved} { error "$moved new cells stay under frozen wires" }
  foreach keep_out $keep_outs { odb::dbBlockage_destroy $keep_out }
  check_placement -verbose
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Repair on estimated wires
# ----------------------------------------------------------------------------
# Repair keeps to the ECO's own nets and may only size the new cells, while
# the base stays held.
proc eco_nets {} {
  global block base_pins
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} { lappend nets $net }
  }
  return $nets
}

set eco_nets [eco_nets]
foreach net [$block getNets] {
  if {$net ni $eco_nets} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "eco: [llength $eco_nets] nets changed"

# The new wires run around the held ones, longer and closer to their
# neighbours than the estimate assumes, and extraction gave some of them
# twice the estimated capacitance. Repair and the steps after it see the
# wires 1.5 times as heavy, and the stage's reports the plain estimate.
set wire_scale 1.5
set corner [sta::cmd_corner]
set signal_resistance [expr {[rsz::wire_signal_resistance $corner] * 1e-9}]
set signal_capacitance [expr {[rsz::wire_signal_capacitance $corner] * 1e9}]
set_wire_rc -signal -resistance [expr {$signal_resistance * $wire_scale}] -capacitance [expr {$signal_capacitance * $wire_scale}]
estimate_parasitics -placement
set before_repair [corner_slacks]
puts "eco: before repair\n$before_repair"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_before_repair.rpt

# Repair only sizes. A buffer on a base net would take its wires away,
# frozen ones too. The new flops may take stronger scan flops, which the
# synthesis keeps for the flow's own scan swap.
unset_dont_use [get_lib_cells SDFH*]
set margin 10
repair_timing -setup -setup_margin $margin -sequence {size vt_swap}
legalize_new_cells

# ----------------------------------------------------------------------------
# Buffers at busy taps
# ----------------------------------------------------------------------------
# The cones read the queue's registers, whose scan flops are weak, and some
# of their outputs feed new gates across the channel. A buffer at the
# driver of such a base net can take over its new loads off the net's worst
# path. Each is tried on the thirty worst nets short of the margin, and the
# one that gains most is kept, again and again while the ECO's cell limit
# leaves room and a buffer gains at least 2 ps.
set tap_buffers [expr {$::env(ECO_CELL_LIMIT) - [llength [new_cells]]}]
set buffer_master [$db findMaster BUFx3_ASAP7_75t_L]

proc driver_slack {net} {
  get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] slack_max
}

proc tap_candidates {} {
  global block base_status margin
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![dict exists $base_status [$driver getName]]} continue
    set slack [driver_slack $net]
    if {$slack >= $margin} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $base_status [$inst getName]]} continue
      set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] > $slack + 5} { lappend new_loads $iterm }
    }
    if {[llength $new_loads]} { lappend taps [list $slack $net $driver $new_loads] }
  }
  lrange [lsort -real -index 0 $taps] 0 29
}

proc buffer_tap {name net driver new_loads} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc unbuffer_tap {buffer net new_loads} {
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set index 0
while {$index < $tap_buffers} {
  estimate_parasitics -placement
  set best ""
  set best_gain 2.0
  foreach tap [tap_candidates] {
    lassign $tap slack net driver new_loads
    set buffer [buffer_tap eco_tap_trial $net $driver $new_loads]
    estimate_parasitics -placement
    set gain [expr {[driver_slack $net] - $slack}]
    unbuffer_tap $buffer $net $new_loads
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $tap
    }
  }
  if {$best eq ""} break
  lassign $best slack net driver new_loads
  set buffer [buffer_tap "eco_tap_buffer_[incr index]" $net $driver $new_loads]
  puts [format "eco: %s takes %d new loads of %s at %.1f ps, %.1f ps gained" [$buffer getName] \
    [llength $new_loads] [$net getName] $slack $best_gain]
}
global_connect
if {$index} {
  legalize_new_cells
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $margin -sequence {size vt_swap}
  legalize_new_cells
}

# ----------------------------------------------------------------------------
# Threshold of the base drivers
# ----------------------------------------------------------------------------
# A base cell that drives new loads on a net short of the margin takes the
# low threshold version of its cell, which has the same footprint and pins,
# so that its place and wires stay.
estimate_parasitics -placement
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $base_status [$driver getName]]} continue
  set master [[$driver getMaster] getName]
  if {![string match *_ASAP7_75t_R $master]} continue
  set new_loads [lmap iterm [$net getITerms] { if {[dict exists $base_status [[$iterm getInst] getName]]} continue; set iterm }]
  if {![llength $new_loads] || [driver_slack $net] >= $margin} continue
  set low [$db findMaster [string range $master 0 end-1]L]
  if {$low eq "NULL"} continue
  $driver setDoNotTouch 0
  $driver swapMaster $low
  incr swapped
}
puts "eco: $swapped base drivers of new loads take the low threshold"

# So do the base cells along the paths that still fall short, flops too,
# but no cell with less than 20 ps of hold slack, nor a hold buffer with
# less than 40 ps. Cells that are already low threshold on paths that still
# fall short after that take the super-low threshold, by the same rules.
proc swap_short_paths {from to} {
  global block db margin
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || ![dict exists $::base_status [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$from $master]} continue
      if {[get_property $pin slack_min] < ([string match HB* $master] ? 40 : 20)} continue
      set low [$db findMaster [string range $master 0 end-[string length $from]]$to]
      if {$low eq "NULL"} continue
      $inst setDoNotTouch 0
      $inst swapMaster $low
      incr swapped
    }
  }
  return $swapped
}

foreach {from to name} {R L "low" L SL "super-low"} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set swapped [swap_short_paths $from $to]
    puts "eco: $swapped base cells on short paths take the $name threshold"
    if {!$swapped} break
  }
}

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

estimate_parasitics -placement
stage_reports

# ----------------------------------------------------------------------------
# Nets for the route stage
# ----------------------------------------------------------------------------
# Each net whose pins changed is listed with the pins that it lost and
# gained. It is wired anew, unless its base wires reach M5 or M6, which
# stay frozen. The route stage then keeps its wires, cuts them off the lost
# pins and extends them to the new ones.
set listing [open $stage_dir/nets.txt w]
puts $listing "# new cells, then each net's kind and the pins that it lost and gained"
foreach inst [new_cells] { puts $listing [list cell [$inst getName]] }
set counts [dict create new 0 rewire 0 extend 0]
foreach net [eco_nets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $base_pins $name]} {
    puts $listing [list net $name new]
    dict incr counts new
    continue
  }
  set before [dict get $base_pins $name]
  set lost [lmap pin $before { if {$pin in $pins} continue; set pin }]
  set gained [lmap pin $pins { if {$pin in $before} continue; set pin }]
  set kind [expr {[upper_wired $net] ? "extend" : "rewire"}]
  dict incr counts $kind
  puts $listing [list net $name $kind]
  foreach pin $lost { puts $listing [list lost $name {*}$pin] }
  foreach pin $gained { puts $listing [list gained $name {*}$pin] }
}
close $listing
puts "eco: route stage gets [dict get $counts new] new nets, [dict get $counts rewire] to wire anew and\
  [dict get $counts extend] to extend"

write_def $stage_dir/$level.def
write_db $stage_dir/$level.odb
