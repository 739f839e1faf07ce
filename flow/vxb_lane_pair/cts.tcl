# ============================================================================
# cts.tcl
# Clock trees, bank clocks and repair after the tree
# ============================================================================

source flow/common/setup.tcl
source flow/vxb_lane_pair/reports.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire value is an average of the low layers. Clock
# nets route on M4 to M6, and M5's resistance is well under half of it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Banks off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers and costs hold buffers at every bank input. The bank
# clock pins leave the clock net while the tree is built and join the
# register tree after it.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend bank_clocks $pin [$pin getNet]
  $pin disconnect
}
if {[llength $bank_clocks] != 16} { error "expected 8 bank clock pins, found [expr {[llength $bank_clocks] / 2}]" }

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Skew is bounded, since every register on a port path must lie within 30 ps
# of the mean arrival at both corners, and the tree may not spend it on
# data paths. The tree is built of LVT buffers, whose shorter insertion
# delay keeps the 5% derates between launch and capture small.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -useful_skew 0

# ----------------------------------------------------------------------------
# Banks onto the register tree
# ----------------------------------------------------------------------------
# Each bank gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of the ungated register tree, so
# that the bank is clocked one leaf stage below that net, as the registers
# are. It comes out some 35 ps after the registers' mean at the slow corner,
# which the grant paths into the bank take as margin. A bank pin added to a
# leaf net instead was over 100 ps late, with the leaf's registers behind it.
proc gated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  return 1
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# The clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![drives_registers $net] || [gated $inst]} continue
  lappend leaves $inst [clock_port $net]
}

set bank_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach {pin old_net} $bank_clocks {
  set bank [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [clock_port $old_net]
  set best ""
  set best_distance 1e30
  foreach {buffer port} $leaves {
    if {$port ne $root} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best eq ""} { error "no register leaf of $root for [$bank getName]" }

  # The buffer stands in the row nearest the pin, just clear of the bank.
  set box [$bank getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round(2.2 * $dbu) : [$box xMax] + round(1.2 * $dbu)}]
  set name "[string map {. _} [$bank getName]]_clock_buffer"
  set buffer [odb::dbInst_create $block $bank_buffer_master $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set parent [[$best findITerm A] getNet]
  [$buffer findITerm A] connect $parent
  set bank_net [odb::dbNet_create $block "${name}_net"]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  puts [format "bank clock: %s from %s, beside leaf %s %.1f um away" [$bank getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers, which the
# tree has just set.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a small margin. A larger one pads
# nearly every scan hop, whose flop-to-flop path is about 15 ps at the fast
# corner. Each bank input needs about 50 ps of hold.
set hold_margin 5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# The kit's delay cells are barred with the other small cells for their pin
# access, but they give two to three times the delay of a buffer of their
# area, so they are freed for hold repair alone, which the bank inputs need
# most.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints $stage_dir/check_setup.rpt {rst_core_n rst_ring_n}
stage_reports
save_stage
