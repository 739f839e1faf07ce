# ============================================================================
# vxb_lane_pair.shift.sdc
# Scan shift mode constraints of the lane-pair partition
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop takes its scan input in shift mode.
set_case_analysis 1 [get_ports scan_en]
# The reset pins bypass the synchronizers in shift mode.
set_case_analysis 1 [get_ports test_mode]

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
# The tester drives every port, the resets included, on the shift clock. A
# delay of 3000 ps leaves room for the chain wires across the die.
set core [at_mean_arrival clk_core]

set core_in [get_ports -filter "direction == input" {arith_* lsu_* seq_* xbar_* pair_id* rst_core_n}]
set core_in [concat $core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]]
set core_out [get_ports -filter "direction == output" {arith_* lsu_* seq_* xbar_*}]
set core_out [concat $core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]]
set_input_delay  {*}$core -max 3000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival clk_ring]

set ring_in  [get_ports -filter "direction == input" {ring_* rst_ring_n}]
set ring_in  [concat $ring_in [get_ports {scan_in[4]}]]
set ring_out [get_ports -filter "direction == output" ring_*]
set ring_out [concat $ring_out [get_ports {scan_out[4]}]]
set_input_delay  {*}$ring -max 3000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Chains stay within one clock, so a shift never crosses. The functional
# crossings keep their bound of one core cycle, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The pair number is tied at the top and also reaches ring registers, whose
# D inputs stay timed while the scan inputs are selected. It never moves
# once the supply is up, so that path is bounded to one shift cycle in place
# of the core-to-ring bound above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports pair_id*] -to [get_clocks clk_ring]

# Ring to core, bounded and without hold for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
