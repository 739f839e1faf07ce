# ============================================================================
# layout.tcl
# Functional ECO on the routed lane pair
# ============================================================================

source flow/common/setup.tcl
source flow/vxb_lane_pair/reports.tcl

set stage_dir $::env(ECO_FINAL)
file mkdir $stage_dir
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6
set route_args {-bottom_routing_layer M2 -top_routing_layer M6}

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------
# Names, places and states of the base's cells, which every later step
# holds. Fillers are noted too, so that those clear of the new cells come
# back under their own names after routing.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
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

proc new_cells {} {
  global block base_status
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_status [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# The floorplan's room for the ECO is opened to the placer.
set rooms 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr rooms
}
puts "eco: $rooms blockages removed"

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
# New cells and the pins that change net, from the edit list. A net that
# loses a pin also loses its wires and is wired anew, while a net that only
# gains one keeps them and is extended. New names escape their brackets as
# the base's do, or the DEF names pins that extraction cannot find.
global_route -start_incremental
set touched {}
set new_nets {}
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
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net
  }
  if {[$pin getNet] ne "NULL"} {
    lappend touched [$pin getNet]
    $pin disconnect
  }
  $pin connect $net
}
close $edits

# New cells start at the mean place of the placed cells that they share a
# net with, the second pass taking in those of the first.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [new_cells] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

set new_flops {}
foreach inst [new_cells] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
puts "eco: [llength [new_cells]] new cells, [llength $new_flops] of them flops, [llength [lsort -unique $touched]] nets lose a pin"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each new flop hangs on the nearest leaf buffer of the ungated core tree
# that already drives scan flops, so that the tree keeps its buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set clock_pin [$flop findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  if {$old_net ne "NULL"} { lappend touched $old_net }
  puts [format "eco: %s on %s, %.1f um away" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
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
    set cost [expr {[distance $previous $head] + [distance $tail $member] - [distance $previous $member]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $member
    }
  }
  set scan_input [$best findITerm SI]
  set scan_net [$scan_input getNet]
  lappend touched $scan_net
  foreach flop $group {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} { lappend touched [$pin getNet] }
    $pin disconnect
    $pin connect $scan_net
    set output [[$flop findITerm QN] getNet]
    set scan_net $output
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
  lappend touched $scan_net
  puts [format "eco: scan %s before %s, %.1f um longer" [join [lmap flop $group { $flop getName }] ", "] \
    [$best getName] [expr {$best_cost / double($dbu)}]]
}
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
hold_base_cells
detailed_placement
free_base_cells
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Repair keeps to the ECO's own nets: those of new cells and those that lost
# a pin. Only new cells may be sized, and new buffers take free sites while
# the base stays held, here and on the extracted wires below.
set eco_nets [lsort -unique $touched]
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend eco_nets $net }
  }
}
set eco_nets [lsort -unique $eco_nets]
foreach net [$block getNets] {
  if {$net ni $eco_nets} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "eco: repair and routing on [llength $eco_nets] nets"
estimate_parasitics -global_routing
set before_repair [corner_slacks]
puts "eco: before repair\n$before_repair"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_before_repair.rpt

# Setup is repaired by sizing the ECO's cells alone, because the cell count
# is bounded: new buffers took some 180 cells on the wait counter's paths
# and still missed, and rebuilt cones some 70 more. Hold is left to the repair on extracted wires, which pads only the
# ends that miss. On global routes the estimate reads many untouched base
# paths below the base's margin, and a repair here padded some 600 of them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_remap
hold_base_cells
detailed_placement
free_base_cells
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# Nets that lost a pin lose their wires, and they and the new nets are
# wired on M2 to M4, below the straps of M5 and M6. Nets that only gained a
# pin keep their wires and are extended.
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {$net in $touched} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rewired [$net getName]
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend rewired [$net getName]
  }
}
set_net_routing -layers M2-M4 $rewired
puts "eco: [llength $rewired] nets wired anew on M2 to M4"
detailed_route -output_drc $stage_dir/drc.rpt {*}$route_args -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
hold_base_cells
repair_routed_timing -setup_margin 0 -hold_margin 2 -hold_args {-hold_missed_only} \
  -repair_args {-skip_buffering -skip_gate_cloning -skip_remap} -extract_args $extract_args -route_args $route_args
free_base_cells
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route leaves $violations violations"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Base fillers clear of every cell return under their names and places,
# and the gaps left beside new and resized cells get fillers of their own.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept_fillers 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set filler_master [$db findMaster $master]
  set right [expr {$x + [$filler_master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span left end
      if {$left < $right && $x < $end} { set clear 0 }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $filler_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept_fillers
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
puts "eco: $kept_fillers of [llength $fillers] base fillers kept"
global_connect
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Database, DEF, netlist and scan chains
# ----------------------------------------------------------------------------
write_verilog -remove_cells {TAPCELL* FILLER* ECO_FILLER*} $stage_dir/$level.v
save_stage

# The chains are read from the database, from each scan input to the flop
# whose scan pin it reaches through buffers and inverters, nearest first.
proc next_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend next [$pin getNet] } }
        }
      }
    }
    set front $next
  }
  return ""
}

set chained 0
set channel [open $stage_dir/scan_chains.txt w]
puts $channel "# chain position flop polarity"
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
  set flop [next_flop [$bterm getNet]]
  set position 0
  while {$flop ne ""} {
    puts $channel [format "%d %d %s %s" $number $position [$flop getName] [expr {$position % 2 ? "inverted" : "true"}]]
    incr position
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  incr chained $position
}
close $channel
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
if {$chained != $scan_flops} { error "$chained of $scan_flops scan flops found on the chains" }

if {$violations} { error "detailed route left $violations violations, see drc_check.rpt" }
if {$antennas} { error "$antennas antenna violations after the ECO" }

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners { read_spef -corner $corner $stage_dir/$level.spef }
stage_reports
set report [open $stage_dir/slack_change.rpt w]
puts $report "before repair, global routes\n$before_repair\nafter, extracted\n[corner_slacks]"
close $report

# ----------------------------------------------------------------------------
# Functional netlist
# ----------------------------------------------------------------------------
# The netlist less the scan outputs, which the RTL ties low, for the
# equivalence check in functional mode. The saved database keeps them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL* FILLER* ECO_FILLER*} $stage_dir/${level}_functional.v
