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

# Each bus has its own largest delay. The top's worst share of the bus at
# SS over the four instances and the partition's own worst share leave
# part of the cycle over, after the uncertainty, and the delay gives the
# top its share and half of that rest, rounded to 5 ps. The shares differ
# from bus to bus by more than the cycle leaves over, so one figure per
# interface would not fit. Least delays stay at 0.
set core_in  [get_ports -filter "direction == input"  {arith_* lsu_* seq_* xbar_* pair_id*}]
set core_out [get_ports -filter "direction == output" {arith_* lsu_* seq_* xbar_*}]
set_input_delay  {*}$core -min 0 $core_in
set_output_delay {*}$core -min 0 $core_out

# Arithmetic lanes, south edge, straight to the top's ports through its
# south band buffers
foreach {bus delay} {
  arith_rd_valid  580
  arith_rd_addr   530
  arith_wr_valid  560
  arith_wr_addr   540
  arith_wr_wdata  625
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  arith_rd_ready  525
  arith_rd_rvalid 510
  arith_rd_rdata  620
  arith_wr_ready  525
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Load-store unit, north edge, straight to the top's ports across the
# corridor
foreach {bus delay} {
  lsu_req_valid   565
  lsu_req_write   625
  lsu_req_addr    575
  lsu_req_wdata   600
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  lsu_req_ready   565
  lsu_rsp_valid   585
  lsu_rsp_rdata   625
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Sequencer, north edge toward the center
foreach {bus delay} {
  seq_top_alive      770
  seq_cmd_valid      555
  seq_cmd_vd         770
  seq_cmd_vs1        790
  seq_cmd_vs2        760
  seq_cmd_sew        730
  seq_cmd_vl         765
  seq_cmd_vta        705
  seq_cmd_ei16       755
  seq_cmd_reshuffle  730
  seq_cmd_old_sew    735
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  seq_pair_alive     560
  seq_cmd_ready      575
  seq_done           465
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Request and response crossbars, north edge toward the center
foreach {bus delay} {
  xbar_req_out_credit   740
  xbar_req_in_valid     790
  xbar_req_in_payload   765
  xbar_rsp_out_credit   740
  xbar_word_in_valid    705
  xbar_word_in_payload  730
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  xbar_req_out_valid    655
  xbar_req_out_payload  745
  xbar_req_in_credit    555
  xbar_rsp_out_valid    730
  xbar_rsp_out_payload  785
  xbar_word_in_credit   650
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# The pair number is tied at the top, so its delay is nominal.
set_input_delay {*}$core -max 500 [get_ports pair_id*]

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

# Register ring, one delay each way by the same rule. The worst shares are
# those of u_pair0 and u_pair3, whose ring pins reach the die's ring ports
# on the west edge.
set ring_in  [get_ports -filter "direction == input"  ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$ring -max 4165 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4230 $ring_out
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
