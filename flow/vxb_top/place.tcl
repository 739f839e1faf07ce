# ============================================================================
# place.tcl
# Global placement, scan chains and port buffers of the top
# ============================================================================

source flow/vxb_top/setup.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The crossbar logic gathers in the corridor's lowest rows, beside the
# partition pins and above the center, where the corridor's wires turn down
# into the center. At the partition's 0.60 those rows came out 70 to 78%
# full after repair, and global route overflowed there. At 0.45 the logic
# spreads further into the center and up the corridor.
global_placement -timing_driven -routability_driven -density 0.45

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own flops form chains 0 to 3 on clk_core and 4 on clk_ring. The
# partitions' chains reach their scan ports straight from the top's, as the
# netlist wires them.
set scan_chain_file $stage_dir/scan_chains.txt
source scripts/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer of its own: the arith_ ports in
# the south band, the lsu_ ports in the corridor, the west-edge ports beside
# the edge. Clock and constant ports are left as they are.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Issue port registers
# ----------------------------------------------------------------------------
# The issue ports leave the sequencer what the neighbour's 550 ps do not
# take, so every register that captures an issue input or launches an issue
# output is an SLVT flop, for its shorter clock-to-output and setup time.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports -filter "direction == input" issue_*] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" issue_*] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne "" && [string match SDFH* [get_property [get_property $cell liberty_cell] name]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  set master [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [$db findMaster $master]
}
puts "issue port registers: [dict size $port_registers] flops in SLVT"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Center utilization
# ----------------------------------------------------------------------------
# Cells, taps and buffer macros whose origin lies in the center, over its
# area, and where the rest of the top's cell area stands.
lassign [center_box] center_x0 center_y0 center_x1 center_y1
lassign [corridor_box] corridor_x0 corridor_y0 corridor_x1 corridor_y1
set center_area [expr {1e-6 * ($center_x1 - $center_x0) * ($center_y1 - $center_y0)}]
foreach region {center above_center corridor band} { set area($region) 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vxb_lane_pair"} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set inside [expr {$x >= $center_x0 && $x < $center_x1}]
  if {$y >= $corridor_y0} {
    set region [expr {$inside ? "above_center" : "corridor"}]
  } elseif {$inside} {
    set region center
  } else {
    set region band
  }
  set area($region) [expr {$area($region) + 1e-6 * [$master getWidth] * [$master getHeight]}]
}
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "center %.2f x %.2f um, utilization %.1f%%" \
  [expr {1e-3 * ($center_x1 - $center_x0)}] [expr {1e-3 * ($center_y1 - $center_y0)}] \
  [expr {100.0 * $area(center) / $center_area}]]
puts $summary [format "cell and macro area: center %.0f, corridor above the center %.0f, rest of the corridor %.0f, south band %.0f um2" \
  $area(center) $area(above_center) $area(corridor) $area(band)]
close $summary

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_top_constraints $stage_dir/check_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $stage_dir/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/hold_paths.rpt
set summary [open $stage_dir/summary.rpt a]
foreach group {clk_core clk_ring} {
  set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
  puts $summary [format "worst slack %s %.1f" $group [get_property $path slack]]
  set path [lindex [find_timing_paths -path_group $group -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -sort_by_slack -group_path_count 1] 0]
  puts $summary [format "worst slack %s between registers %.1f" $group [get_property $path slack]]
}
close $summary
report_worst_slack -max -digits 1 >> $stage_dir/summary.rpt
report_worst_slack -min -digits 1 >> $stage_dir/summary.rpt
report_tns -digits 1 >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

write_verilog $stage_dir/$level.v
save_stage
