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
# The arith_ and lsu_ buses reach the die's ports through buffers alone,
# where the die's least delays are 0, counted from the early arrival at the
# top's reference register. Their least delays lie below 0 so that the
# top's hold repair has nothing to pad on the one wire between the
# partition pin and the port buffer, which the longest path through the
# pin shares. The partition meets them on its own short paths.
set pair_budgets {
  arith_rd_valid        in   clk_core   -25   580
  arith_rd_addr         in   clk_core   -25   530
  arith_wr_valid        in   clk_core   -25   560
  arith_wr_addr         in   clk_core   -25   540
  arith_wr_wdata        in   clk_core   -25   625
  arith_rd_ready        out  clk_core   -30   525
  arith_rd_rvalid       out  clk_core   -30   510
  arith_rd_rdata        out  clk_core   -30   620
  arith_wr_ready        out  clk_core   -30   525

  lsu_req_valid         in   clk_core   -25   565
  lsu_req_write         in   clk_core   -25   625
  lsu_req_addr          in   clk_core   -25   575
  lsu_req_wdata         in   clk_core   -25   600
  lsu_req_ready         out  clk_core   -30   565
  lsu_rsp_valid         out  clk_core   -30   585
  lsu_rsp_rdata         out  clk_core   -30   625

  seq_top_alive         in   clk_core     0   770
  seq_cmd_valid         in   clk_core     0   555
  seq_cmd_vd            in   clk_core     0   770
  seq_cmd_vs1           in   clk_core     0   790
  seq_cmd_vs2           in   clk_core     0   760
  seq_cmd_sew           in   clk_core     0   730
  seq_cmd_vl            in   clk_core     0   765
  seq_cmd_vta           in   clk_core     0   705
  seq_cmd_ei16          in   clk_core     0   755
  seq_cmd_reshuffle     in   clk_core     0   730
  seq_cmd_old_sew       in   clk_core     0   735
  seq_pair_alive        out  clk_core     0   560
  seq_cmd_ready         out  clk_core     0   575
  seq_done              out  clk_core     0   465

  xbar_req_out_credit   in   clk_core     0   740
  xbar_req_in_valid     in   clk_core     0   790
  xbar_req_in_payload   in   clk_core     0   765
  xbar_rsp_out_credit   in   clk_core     0   740
  xbar_word_in_valid    in   clk_core     0   705
  xbar_word_in_payload  in   clk_core     0   730
  xbar_req_out_valid    out  clk_core     0   655
  xbar_req_out_payload  out  clk_core     0   745
  xbar_req_in_credit    out  clk_core     0   555
  xbar_rsp_out_valid    out  clk_core     0   730
  xbar_rsp_out_payload  out  clk_core     0   785
  xbar_word_in_credit   out  clk_core     0   650

  ring_                 in   clk_ring     0  4165
  ring_                 out  clk_ring     0  4230
}
