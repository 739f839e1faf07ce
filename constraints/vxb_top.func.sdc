# ============================================================================
# vxb_top.func.sdc
# Functional mode constraints of the top level
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_core's period: 1000 ps at the 1.0 GHz grade. The 1.1 GHz grade's
# constraints (vxb_top.func_fast.sdc) set it to 909 ps and then read this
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

# The buffer macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]

# Arithmetic lanes, south edge
set arith_in  [get_ports -filter "direction == input"  arith_*]
set arith_out [get_ports -filter "direction == output" arith_*]
set_input_delay  {*}$core -max 350 $arith_in
set_input_delay  {*}$core -min 0   $arith_in
set_output_delay {*}$core -max 350 $arith_out
set_output_delay {*}$core -min 0   $arith_out

# Load-store unit, north edge
set lsu_in  [get_ports -filter "direction == input"  lsu_*]
set lsu_out [get_ports -filter "direction == output" lsu_*]
set_input_delay  {*}$core -max 400 $lsu_in
set_input_delay  {*}$core -min 0   $lsu_in
set_output_delay {*}$core -max 400 $lsu_out
set_output_delay {*}$core -min 0   $lsu_out

# Scalar core issue and completion, west edge
set issue_in  [get_ports -filter "direction == input"  issue_*]
set issue_out [get_ports -filter "direction == output" issue_*]
set_input_delay  {*}$core -max 550 $issue_in
set_input_delay  {*}$core -min 0   $issue_in
set_output_delay {*}$core -max 550 $issue_out
set_output_delay {*}$core -min 0   $issue_out

# Scan chains on clk_core, the top's 0 to 3 and chains 0 to 3 of each
# partition (5 + 5k + j). scan_en is 0 in this mode, so the chains carry no
# functional data, and the ports get a token 100 ps each way, which the
# wires of the far partitions' chains can meet across the strip.
set core_chains {0 1 2 3}
foreach pair {0 1 2 3} {
  foreach chain {0 1 2 3} { lappend core_chains [expr {5 + 5 * $pair + $chain}] }
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max 100 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival clk_ring]

# Register ring, west edge
set ring_in  [get_ports -filter "direction == input"  ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$ring -max 2500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan chains on clk_ring, the top's chain 4 and chain 4 of each partition,
# with the same delays as the core chains
set ring_chains {4 9 14 19 24}
set ring_scan_in  [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$ring -max 100 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 100 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The core reset asserts asynchronously at the clears of the top's
# synchronizer and at each partition's reset pin, and is released on the
# clock behind them. The bound ends there, at one core cycle. What the
# clears drive (the synchronized reset, the port gates) follows the
# assertion at any time, so only its release, launched by the
# synchronizers' clocks, is timed. The partitions bound their own reset
# wiring.
set core_reset_ends [get_pins {u_core_reset_sync.stage*/RESETN u_pair*/rst_core_n}]
set_max_delay $::vxb_core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_ends
# The ring reset alike, to one ring cycle.
set ring_reset_ends [get_pins {u_ring_reset_sync.stage*/RESETN u_pair*/rst_ring_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ring_n] -to $ring_reset_ends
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

# Mode bits and the snapshot request cross from ring to core into two-flop
# synchronizers, so the path is bounded to one core cycle and hold does not
# apply.
set_max_delay $::vxb_core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
