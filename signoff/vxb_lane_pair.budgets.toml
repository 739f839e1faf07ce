# ============================================================================
# vxb_lane_pair.budgets.toml
# Port budgets of the lane-pair partition, generated
# ============================================================================
# Written by scripts/port_budget.py --write-config from constraints/vxb_lane_pair.budgets.tcl
# (make port-budget-config). Edit the table there, not this file.

[[timing.port]]
name      = "arith_rd_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.580]

[[timing.port]]
name      = "arith_rd_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.530]

[[timing.port]]
name      = "arith_wr_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.560]

[[timing.port]]
name      = "arith_wr_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.540]

[[timing.port]]
name      = "arith_wr_wdata*"
modes     = ["func"]
input_ns  = [-0.025, 0.625]

[[timing.port]]
name      = "arith_rd_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.525]

[[timing.port]]
name      = "arith_rd_rvalid*"
modes     = ["func"]
output_ns = [-0.030, 0.510]

[[timing.port]]
name      = "arith_rd_rdata*"
modes     = ["func"]
output_ns = [-0.030, 0.620]

[[timing.port]]
name      = "arith_wr_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.525]

[[timing.port]]
name      = "lsu_req_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.565]

[[timing.port]]
name      = "lsu_req_write*"
modes     = ["func"]
input_ns  = [-0.025, 0.625]

[[timing.port]]
name      = "lsu_req_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.575]

[[timing.port]]
name      = "lsu_req_wdata*"
modes     = ["func"]
input_ns  = [-0.025, 0.600]

[[timing.port]]
name      = "lsu_req_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.565]

[[timing.port]]
name      = "lsu_rsp_valid*"
modes     = ["func"]
output_ns = [-0.030, 0.585]

[[timing.port]]
name      = "lsu_rsp_rdata*"
modes     = ["func"]
output_ns = [-0.030, 0.625]

[[timing.port]]
name      = "seq_top_alive*"
modes     = ["func"]
input_ns  = [0.000, 0.770]

[[timing.port]]
name      = "seq_cmd_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.555]

[[timing.port]]
name      = "seq_cmd_vd*"
modes     = ["func"]
input_ns  = [0.000, 0.770]

[[timing.port]]
name      = "seq_cmd_vs1*"
modes     = ["func"]
input_ns  = [0.000, 0.790]

[[timing.port]]
name      = "seq_cmd_vs2*"
modes     = ["func"]
input_ns  = [0.000, 0.760]

[[timing.port]]
name      = "seq_cmd_sew*"
modes     = ["func"]
input_ns  = [0.000, 0.730]

[[timing.port]]
name      = "seq_cmd_vl*"
modes     = ["func"]
input_ns  = [0.000, 0.765]

[[timing.port]]
name      = "seq_cmd_vta*"
modes     = ["func"]
input_ns  = [0.000, 0.705]

[[timing.port]]
name      = "seq_cmd_ei16*"
modes     = ["func"]
input_ns  = [0.000, 0.755]

[[timing.port]]
name      = "seq_cmd_reshuffle*"
modes     = ["func"]
input_ns  = [0.000, 0.730]

[[timing.port]]
name      = "seq_cmd_old_sew*"
modes     = ["func"]
input_ns  = [0.000, 0.735]

[[timing.port]]
name      = "seq_pair_alive*"
modes     = ["func"]
output_ns = [0.000, 0.560]

[[timing.port]]
name      = "seq_cmd_ready*"
modes     = ["func"]
output_ns = [0.000, 0.575]

[[timing.port]]
name      = "seq_done*"
modes     = ["func"]
output_ns = [0.000, 0.465]

[[timing.port]]
name      = "xbar_req_out_credit*"
modes     = ["func"]
input_ns  = [0.000, 0.740]

[[timing.port]]
name      = "xbar_req_in_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.790]

[[timing.port]]
name      = "xbar_req_in_payload*"
modes     = ["func"]
input_ns  = [0.000, 0.765]

[[timing.port]]
name      = "xbar_rsp_out_credit*"
modes     = ["func"]
input_ns  = [0.000, 0.740]

[[timing.port]]
name      = "xbar_word_in_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.705]

[[timing.port]]
name      = "xbar_word_in_payload*"
modes     = ["func"]
input_ns  = [0.000, 0.730]

[[timing.port]]
name      = "xbar_req_out_valid*"
modes     = ["func"]
output_ns = [0.000, 0.655]

[[timing.port]]
name      = "xbar_req_out_payload*"
modes     = ["func"]
output_ns = [0.000, 0.745]

[[timing.port]]
name      = "xbar_req_in_credit*"
modes     = ["func"]
output_ns = [0.000, 0.555]

[[timing.port]]
name      = "xbar_rsp_out_valid*"
modes     = ["func"]
output_ns = [0.000, 0.730]

[[timing.port]]
name      = "xbar_rsp_out_payload*"
modes     = ["func"]
output_ns = [0.000, 0.785]

[[timing.port]]
name      = "xbar_word_in_credit*"
modes     = ["func"]
output_ns = [0.000, 0.650]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.000, 4.165]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
output_ns = [0.000, 4.230]
