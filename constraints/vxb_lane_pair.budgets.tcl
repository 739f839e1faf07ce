# ============================================================================
# vxb_lane_pair.budgets.tcl
# Port budgets of the lane-pair partition by bus
# ============================================================================
# Times in ps, from the mean arrival at the partition's registers. The
# partition's functional constraints take them as its port delays, and the
# top's layout constraints hold the top's side of each partition pin to the
# same figures.

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The largest delay is the top's share of the cycle at SS, the least its
# share at FF. A bus is every port whose name starts with its name, in the
# direction given.
#
# The clk_core figures hold at both grades, since the top's share does not
# move with the period. They come from the layouts closed at 909 ps (make
# port-budget-derive): each bus gives the top its worst measured share over
# the four instances and half of what the 879 ps cycle leaves over both
# levels, rounded down to 5 ps; the partition has the other half. At
# 1.0 GHz the partition has 91 ps more.
#
# The arith_ and lsu_ buses reach the die's ports through buffers alone,
# where the die's least delays are 0, counted from the early arrival at the
# top's reference register. Their least delays lie below 0 so that the
# top's hold repair has nothing to pad on the one wire between the
# partition pin and the port buffer, which the longest path through the
# pin shares. The partition meets them on its own short paths.
set pair_budgets {
  arith_rd_valid        in   clk_core   -25   520
  arith_rd_addr         in   clk_core   -25   490
  arith_wr_valid        in   clk_core   -25   510
  arith_wr_addr         in   clk_core   -25   485
  arith_wr_wdata        in   clk_core   -25   540
  arith_rd_ready        out  clk_core   -30   480
  arith_rd_rvalid       out  clk_core   -30   465
  arith_rd_rdata        out  clk_core   -30   540
  arith_wr_ready        out  clk_core   -30   485

  lsu_req_valid         in   clk_core   -25   535
  lsu_req_write         in   clk_core   -25   575
  lsu_req_addr          in   clk_core   -25   550
  lsu_req_wdata         in   clk_core   -25   555
  lsu_req_ready         out  clk_core   -30   515
  lsu_rsp_valid         out  clk_core   -30   535
  lsu_rsp_rdata         out  clk_core   -30   580

  seq_top_alive         in   clk_core     0   685
  seq_cmd_valid         in   clk_core     0   530
  seq_cmd_vd            in   clk_core     0   705
  seq_cmd_vs1           in   clk_core     0   680
  seq_cmd_vs2           in   clk_core     0   690
  seq_cmd_sew           in   clk_core     0   640
  seq_cmd_vl            in   clk_core     0   695
  seq_cmd_vta           in   clk_core     0   640
  seq_cmd_ei16          in   clk_core     0   675
  seq_cmd_reshuffle     in   clk_core     0   645
  seq_cmd_old_sew       in   clk_core     0   655
  seq_pair_alive        out  clk_core     0   475
  seq_cmd_ready         out  clk_core     0   510
  seq_done              out  clk_core     0   455

  xbar_req_out_credit   in   clk_core     0   650
  xbar_req_in_valid     in   clk_core     0   670
  xbar_req_in_payload   in   clk_core     0   685
  xbar_rsp_out_credit   in   clk_core     0   650
  xbar_word_in_valid    in   clk_core     0   640
  xbar_word_in_payload  in   clk_core     0   665
  xbar_req_out_valid    out  clk_core     0   575
  xbar_req_out_payload  out  clk_core     0   660
  xbar_req_in_credit    out  clk_core     0   485
  xbar_rsp_out_valid    out  clk_core     0   670
  xbar_rsp_out_payload  out  clk_core     0   720
  xbar_word_in_credit   out  clk_core     0   560

  ring_                 in   clk_ring     0  4165
  ring_                 out  clk_ring     0  4230
}
