# ============================================================================
# finish.tcl
# Mending of the spliced ECO wires
# ============================================================================
# Where the new wires meet the held ones, the splice leaves dead ends and a
# few spacing faults that the router did not see in its own session. The
# router mends them here on the spliced DEF. The unchanged nets with wires
# on the frozen layers are held as special nets again, but for those in a
# fault, so that it moves mostly new and rewired nets and the new wires of
# extended ones. scripts/eco_splice.py then takes the mended wires into the
# spliced DEF, less any change on the frozen layers.

source flow/vxb_lane_pair_eco/wires.tcl

set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(ECO_SPLICED)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set changed [dict create]
set listing [open $::env(ECO_NETS)]
while {[gets $listing line] >= 0} {
  if {[lindex $line 0] eq "net"} { dict set changed [lindex $line 1] 1 }
}
close $listing

# Nets of the checker's markers, less the dead ends, which break no rule
proc fault_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {[string trim [lindex [split $entry \n] 0]] eq "DeadEnd"} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] { dict set nets $name 1 }
  }
  return $nets
}

proc frozen_shapes {shapes} {
  lsort [lmap shape $shapes { if {![frozen $shape]} continue; set shape }]
}

set_routing_layers -signal M2-M4 -clock M2-M4
detailed_route -check_only -output_drc $stage_dir/drc_spliced.rpt
puts "eco finish: [drt::detailed_route_num_drvs] faults after the splice"
set faulty [fault_nets $stage_dir/drc_spliced.rpt]

# An unchanged net with frozen wires is held, unless it meets an ECO wire
# in a fault, in which case the mending may move its lower wires too.
set held 0
set spliced_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {[dict exists $changed $name]} {
    dict set spliced_shapes $name $shapes
    continue
  }
  if {![llength [frozen_shapes $shapes]]} continue
  if {[dict exists $faulty $name]} {
    dict set spliced_shapes $name $shapes
    continue
  }
  hold $net $shapes
  $net setSpecial
  incr held
}
puts "eco finish: $held unchanged nets with frozen wires held"
set left [finish_route]
puts "eco finish: $left faults after mending"

# The mending prunes a branch that ends dead, frozen wires and all, and can
# bare a frozen via whose base wire kept a neighbour legal. A net that lost
# frozen wires, and a net of a fault that is left, get their spliced wires
# back, held, and the rest is mended around them once more.
set kept_whole {}
for {set round 1} {$round <= 4} {incr round} {
  set again {}
  dict for {name shapes} $spliced_shapes {
    if {$name in $kept_whole} continue
    set net [$block findNet $name]
    if {[frozen_shapes [wire_shapes $net]] ne [frozen_shapes $shapes]} { lappend again $name }
  }
  if {$left} {
    detailed_route -check_only -output_drc $stage_dir/drc_mended.rpt
    foreach name [dict keys [fault_nets $stage_dir/drc_mended.rpt]] {
      if {[dict exists $spliced_shapes $name] && $name ni $kept_whole && $name ni $again} { lappend again $name }
    }
  }
  if {![llength $again]} break
  foreach name $again {
    set net [$block findNet $name]
    hold $net [dict get $spliced_shapes $name]
    $net setSpecial
    lappend kept_whole $name
  }
  set left [finish_route]
  puts "eco finish: $left faults after mending around [llength $again] more nets kept whole: $again"
}
write_def $stage_dir/mended.def
