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

# Each bus has its own largest delay: the top's worst share at SS over the
# four instances, plus 20 ps, rounded up to 5 ps. The top's share differs
# from bus to bus by more than the cycle leaves over, and one figure per
# interface would not leave the partition its own paths. Least delays
# stay at 0.
set core_in  [get_ports -filter "direction == input"  {arith_* lsu_* seq_* xbar_* pair_id*}]
set core_out [get_ports -filter "direction == output" {arith_* lsu_* seq_* xbar_*}]
set_input_delay  {*}$core -min 0 $core_in
set_output_delay {*}$core -min 0 $core_out

# Arithmetic lanes, south edge, straight to the top's ports through its
# south band buffers
foreach {bus delay} {
  arith_rd_valid  510
  arith_rd_addr   510
  arith_wr_valid  505
  arith_wr_addr   525
  arith_wr_wdata  530
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  arith_rd_ready  550
  arith_rd_rvalid 545
  arith_rd_rdata  605
  arith_wr_ready  540
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Load-store unit, north edge, straight to the top's ports across the
# corridor
foreach {bus delay} {
  lsu_req_valid   540
  lsu_req_write   545
  lsu_req_addr    570
  lsu_req_wdata   580
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  lsu_req_ready   500
  lsu_rsp_valid   600
  lsu_rsp_rdata   620
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Sequencer, north edge toward the center
foreach {bus delay} {
  seq_top_alive      730
  seq_cmd_valid      525
  seq_cmd_vd         715
  seq_cmd_vs1        715
  seq_cmd_vs2        740
  seq_cmd_sew        685
  seq_cmd_vl         700
  seq_cmd_vta        675
  seq_cmd_ei16       600
  seq_cmd_reshuffle  655
  seq_cmd_old_sew    740
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  seq_pair_alive     500
  seq_cmd_ready      590
  seq_done           355
} { set_output_delay {*}$core -max $delay [get_ports $bus*] }

# Request and response crossbars, north edge toward the center
foreach {bus delay} {
  xbar_req_out_credit   690
  xbar_req_in_valid     660
  xbar_req_in_payload   720
  xbar_rsp_out_credit   665
  xbar_word_in_valid    615
  xbar_word_in_payload  685
} { set_input_delay {*}$core -max $delay [get_ports $bus*] }
foreach {bus delay} {
  xbar_req_out_valid    650
  xbar_req_out_payload  705
  xbar_req_in_credit    605
  xbar_rsp_out_valid    710
  xbar_rsp_out_payload  765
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

# Register ring, one delay each way: the top's worst share, which u_pair0
# and u_pair3 see through the die's ring ports, plus 20 ps. The ring cycle
# of 5 ns leaves the partition over 1 ns of it.
set ring_in  [get_ports -filter "direction == input"  ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$ring -max 3900 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 3925 $ring_out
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
