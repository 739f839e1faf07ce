# ============================================================================
# place.tcl
# Global placement and scan chains of the lane pair
# ============================================================================

source flow/common/setup.tcl

set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Cells spread to 60% in the free rows, which leaves the grant channels room
# for the hold buffers at the bank pins and for the clock tree.
global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_chain_file $stage_dir/scan_chains.txt
source scripts/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer of its own, which also gives the
# top one known load and drive at each pin. Clock and constant ports are
# left as they are.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The top takes most of the cycle at the budgeted core pins, so every
# register that captures such an input or launches such an output is an
# SLVT flop, whose shorter clock-to-output and setup time make up much of
# the partition's share.
set port_registers {}
foreach {bus direction clock least largest} $::pair_budgets {
  if {$clock ne "clk_core"} continue
  if {$direction eq "in"} {
    set ends [get_fanout -from [get_ports -filter "direction == input" $bus*] -endpoints_only -only_cells]
  } else {
    set ends [get_fanin -to [get_ports -filter "direction == output" $bus*] -startpoints_only -only_cells]
  }
  foreach cell $ends {
    if {[get_full_name $cell] ne "" && [string match SDFH* [get_property [get_property $cell liberty_cell] name]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  set master [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [$db findMaster $master]
}
puts "port registers: [dict size $port_registers] flops in SLVT"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints $stage_dir/check_setup.rpt {rst_core_n rst_ring_n}
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $stage_dir/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/hold_paths.rpt
report_worst_slack -max -digits 1 > $stage_dir/summary.rpt
report_worst_slack -min -digits 1 >> $stage_dir/summary.rpt
report_tns -digits 1 >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

write_verilog $stage_dir/$level.v
save_stage

# ----------------------------------------------------------------------------
# Functional netlist
# ----------------------------------------------------------------------------
# The same netlist less the scan outputs, which the RTL ties low, for the
# equivalence check in functional mode. The saved database keeps them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $stage_dir/${level}_functional.v
