# ============================================================================
# vxb_lane_pair.func.sdc
# Functional mode constraints of the lane-pair partition
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1000 [get_ports clk_core]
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

# Arithmetic lanes, south edge, at the top's 350 ps plus 50 ps for its south
# band buffer and wire
set arith_in  [get_ports -filter "direction == input"  arith_*]
set arith_out [get_ports -filter "direction == output" arith_*]
set_input_delay  {*}$core -max 400 $arith_in
set_input_delay  {*}$core -min 0   $arith_in
set_output_delay {*}$core -max 400 $arith_out
set_output_delay {*}$core -min 0   $arith_out

# Load-store unit, north edge, at the top's 400 ps plus 50 ps for the wire
# across the top's corridor
set lsu_in  [get_ports -filter "direction == input"  lsu_*]
set lsu_out [get_ports -filter "direction == output" lsu_*]
set_input_delay  {*}$core -max 450 $lsu_in
set_input_delay  {*}$core -min 0   $lsu_in
set_output_delay {*}$core -max 450 $lsu_out
set_output_delay {*}$core -min 0   $lsu_out

# Sequencer, crossbars and pair number, north edge toward the center. Each
# hop to the top's center is one cycle over up to 400 um, and the top keeps
# 500 ps of it on the way in and 600 ps on the way out.
set hop_in  [get_ports -filter "direction == input"  {seq_* xbar_* pair_id*}]
set hop_out [get_ports -filter "direction == output" {seq_* xbar_*}]
set_input_delay  {*}$core -max 500 $hop_in
set_input_delay  {*}$core -min 0   $hop_in
set_output_delay {*}$core -max 600 $hop_out
set_output_delay {*}$core -min 0   $hop_out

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

# Register ring, with 3000 ps on each side of the hop to the next node
set ring_in  [get_ports -filter "direction == input"  ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$ring -max 3000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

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
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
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
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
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
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, for the reason above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
