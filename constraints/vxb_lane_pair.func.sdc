# ============================================================================
# vxb_lane_pair.func.sdc
# Functional mode constraints of the lane-pair partition
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_core's period: 1000 ps at the 1.0 GHz grade. The 1.1 GHz grade's
# constraints (vxb_lane_pair.func_fast.sdc) set it to 909 ps and then read this
# file, which is otherwise the same for both grades.
if {![info exists ::vxb_core_period]} { set ::vxb_core_period 1000 }
create_clock -name clk_core -period $::vxb_core_period [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop takes its D input in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers stay in the reset path in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]

# Each bus has its own delays, kept with the top's side of the same pins
# in the budget table. A bus is matched by prefix and direction.
source constraints/vxb_lane_pair.budgets.tcl

proc budget_delays {clock reference} {
  foreach {bus direction bus_clock least largest} $::pair_budgets {
    if {$bus_clock ne $clock} continue
    if {$direction eq "in"} {
      set ports [get_ports -filter "direction == input" $bus*]
      set_input_delay {*}$reference -max $largest $ports
      set_input_delay {*}$reference -min $least   $ports
    } else {
      set ports [get_ports -filter "direction == output" $bus*]
      set_output_delay {*}$reference -max $largest $ports
      set_output_delay {*}$reference -min $least   $ports
    }
  }
}
budget_delays clk_core $core

# The pair number is tied at the top, so its delays are nominal.
set_input_delay {*}$core -max 500 [get_ports pair_id*]
set_input_delay {*}$core -min 0   [get_ports pair_id*]

# Scan chains 0 to 3
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival clk_ring]

# Register ring, one delay each way from the budget table
budget_delays clk_ring $ring

# Scan chain 4, with the same delays as the core chains
set_input_delay  {*}$ring -max 500 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The core reset asserts asynchronously at its synchronizers, which release
# it on the clock, and its assertion clears the port readies and valids at
# once. Only that wire and gating is timed, to one core cycle.
set_max_delay $::vxb_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The ring reset alike, to one ring cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ring_n]
# Hold is not checked on the asynchronous resets, for the reasons above.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Counter snapshots cross from core to ring held stable while the synchronized
# acknowledge captures them, and handshake bits enter two-flop synchronizers,
# so the path is bounded to one core cycle and hold does not apply.
set_max_delay $::vxb_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The pair number is tied at the top. Besides the core register that the
# lanes read, the ring node decodes it directly on clk_ring. It never moves
# once the supply is up, so that path is bounded to one ring cycle, as the
# ring reset is, in place of the core-to-ring bound above.
set_max_delay 5000 -ignore_clock_latency -from [get_ports pair_id*] -to [get_clocks clk_ring]

# Mode bits and the snapshot request cross from ring to core into two-flop
# synchronizers, so the path is bounded to one core cycle and hold does not
# apply.
set_max_delay $::vxb_core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
