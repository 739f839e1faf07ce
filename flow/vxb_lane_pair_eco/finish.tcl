# ============================================================================
# finish.tcl
# Mending of the spliced ECO wires
# ============================================================================
# Where the new wires meet the held ones, the splice leaves dead ends and a
# few spacing faults that the router did not see in its own session. The
# router mends them here on the spliced DEF. The unchanged nets with wires
# on the frozen layers are held as special nets again, so that it moves
# only new and rewired nets and the new wires of extended ones.
# scripts/eco_splice.py then takes the mended wires into the spliced DEF,
# but for any net whose frozen wires it changed.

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

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  set shapes [wire_shapes $net]
  if {![llength [lmap shape $shapes { if {![frozen $shape]} continue; set shape }]]} continue
  hold $net $shapes
  $net setSpecial
  incr held
}
puts "eco finish: $held unchanged nets with frozen wires held"

set_routing_layers -signal M2-M4 -clock M2-M4
detailed_route -check_only -output_drc $stage_dir/drc_spliced.rpt
puts "eco finish: [drt::detailed_route_num_drvs] faults after the splice"
set left [finish_route]
puts "eco finish: $left faults after mending"
write_def $stage_dir/mended.def
