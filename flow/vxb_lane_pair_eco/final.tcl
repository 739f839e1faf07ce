# ============================================================================
# final.tcl
# Fill, checks, views and timing of the ECO partition
# ============================================================================

source flow/common/checks.tcl
source flow/vxb_lane_pair/reports.tcl

set level     $::env(FLOW_LEVEL)
set platform  $::env(PLATFORM_DIR)
set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The spliced DEF of the route stage is the layout. It is read as DEF,
# with the libraries and constraints of the base's final stage.
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(ECO_SPLICED)
set db    [ord::get_db]
set block [ord::get_db_block]

set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}

source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
set base_fillers 0
set listing [open $::env(ECO_FILLERS)]
while {[gets $listing line] >= 0} {
  lassign $line name master x y orient
  incr base_fillers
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
close $listing
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
puts "eco: $kept_fillers of $base_fillers base fillers kept"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Wiring checks
# ----------------------------------------------------------------------------
# A frozen wire that led only to a pin the ECO took away stays as it is and
# ends dead. Such ends break no rule, so the checker's dead-end markers are
# listed apart and do not count.
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set markers [dict create]
set channel [open $stage_dir/drc_check.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} { dict incr markers $kind }
}
close $channel
set violations 0
dict for {kind count} $markers {
  if {$kind ne "DeadEnd"} { incr violations $count }
}
puts "eco: detailed route check finds $violations violations and [expr {[dict exists $markers DeadEnd] ? [dict get $markers DeadEnd] : 0}] dead ends"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Database, DEF, netlist and scan chains
# ----------------------------------------------------------------------------
write_verilog -remove_cells {TAPCELL* FILLER* ECO_FILLER*} $stage_dir/$level.v
write_def $stage_dir/$level.def
write_db  $stage_dir/$level.odb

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

if {$violations} { error "the ECO's wires break $violations rules, see drc_check.rpt" }
if {$antennas} { error "$antennas antenna violations after the ECO" }

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners { read_spef -corner $corner $stage_dir/$level.spef }
stage_reports

# ----------------------------------------------------------------------------
# Functional netlist
# ----------------------------------------------------------------------------
# The netlist less the scan outputs, which the RTL ties low, for the
# equivalence check in functional mode. The saved database keeps them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL* FILLER* ECO_FILLER*} $stage_dir/${level}_functional.v
