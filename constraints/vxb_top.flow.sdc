# ============================================================================
# vxb_top.flow.sdc
# Layout constraints of the top level, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

source constraints/vxb_top.func_fast.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The layout steps see scan_en switch, so that the shift paths of the top's
# own chains are timed and get hold repair beside the functional paths. The
# sign-off modes hold it at 0 and at 1. Its own tree spans the strip and
# reaches about 7,600 flops, so the port gets no outside delay: the tester
# sets it several shift cycles ahead of a capture.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core -max 0   [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]

# The ring's flops take scan_en on their own clock. The bound on paths from
# clk_core to clk_ring is for data crossing between the domains, and scan_en
# is one static pin: counted from the core's mean arrival it left about
# 150 ps for a tree that spans the strip, and the repair resized the whole
# top for it. Each domain therefore times scan_en on its own clock only.
set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Reset removal
# ----------------------------------------------------------------------------
# In shift mode the tester drives the resets on the shift clock, which times
# removal at the reset synchronizers' clears. The functional constraints
# leave that unchecked, so here the resets get a least input delay and the
# early check back, and hold repair pads those few wires.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The layout holds the top's side of every functional partition pin to the
# partition's largest delay for its bus. Without this the top's repair
# spends whatever the partition's view leaves, and each rebuild of the top
# moves its share of the cycle. A partition pin takes a delay of its own:
# an output delay on the partition's inputs and an input delay on its
# outputs. At an output the view's arcs stay timed beside the budget. At an
# input the budget takes the place of the view's setup check (STA-3442),
# which is sound while the partition meets its budgets, and the view's hold
# check stays. Sign-off and flat timing read the view and the netlists.
#
# The budget counts from the mean arrival at the partition's registers,
# which is the arrival at the instance's clock pin plus the mean insertion
# that the partition's view session reports at SS, the corner at which the
# largest delay binds. At FF it reads about 85 ps late. The budget leaves
# out the uncertainty, which the timer takes off once more, so it is added
# back here.
#
# The least delays are left to the view's arcs. One port delay serves both
# corners, and counted from the FF insertion it put the arrival 83 ps early
# at SS, where it asked for up to 170 ps of hold padding that the layout
# does not need.
source constraints/vxb_lane_pair.budgets.tcl

set insertion_report $::env(FLOW_BUILD)/vxb_lane_pair/abstract/insertion_SS.rpt
set channel [open $insertion_report]
set insertion_text [read $channel]
close $channel

set setup_uncertainty 30
foreach pair {u_pair0 u_pair1 u_pair2 u_pair3} {
  foreach {bus direction clock least largest} $pair_budgets {
    if {![regexp "$clock\\s+SS\\s+mean register arrival\\s+(\\S+) ps" $insertion_text -> insertion]} {
      error "no $clock insertion in $insertion_report"
    }
    set period [get_property [get_clocks $clock] period]
    set partition_share [expr {$period - $largest - $setup_uncertainty}]
    set reference [list -clock $clock -reference_pin [get_pins $pair/$clock] -add_delay]
    if {$direction eq "in"} {
      set pins [get_pins -filter "direction == input" $pair/$bus*]
      set_output_delay {*}$reference -max [expr {$partition_share - $insertion}] $pins
    } else {
      set pins [get_pins -filter "direction == output" $pair/$bus*]
      set_input_delay {*}$reference -max [expr {$partition_share + $insertion}] $pins
    }
  }
}
