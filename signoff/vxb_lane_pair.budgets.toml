# ============================================================================
# vxb_lane_pair.budgets.toml
# Port budgets of the lane-pair partition, generated
# ============================================================================
# Written by scripts/port_budget.py --write-config from constraints/vxb_lane_pair.budgets.tcl
# (make port-budget-config). Edit the table there, not this file.

[[timing.port]]
name      = "arith_rd_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.520]

[[timing.port]]
name      = "arith_rd_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.490]

[[timing.port]]
name      = "arith_wr_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.510]

[[timing.port]]
name      = "arith_wr_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.485]

[[timing.port]]
name      = "arith_wr_wdata*"
modes     = ["func"]
input_ns  = [-0.025, 0.540]

[[timing.port]]
name      = "arith_rd_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.480]

[[timing.port]]
name      = "arith_rd_rvalid*"
modes     = ["func"]
output_ns = [-0.030, 0.465]

[[timing.port]]
name      = "arith_rd_rdata*"
modes     = ["func"]
output_ns = [-0.030, 0.540]

[[timing.port]]
name      = "arith_wr_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.485]

[[timing.port]]
name      = "lsu_req_valid*"
modes     = ["func"]
input_ns  = [-0.025, 0.535]

[[timing.port]]
name      = "lsu_req_write*"
modes     = ["func"]
input_ns  = [-0.025, 0.575]

[[timing.port]]
name      = "lsu_req_addr*"
modes     = ["func"]
input_ns  = [-0.025, 0.550]

[[timing.port]]
name      = "lsu_req_wdata*"
modes     = ["func"]
input_ns  = [-0.025, 0.555]

[[timing.port]]
name      = "lsu_req_ready*"
modes     = ["func"]
output_ns = [-0.030, 0.515]

[[timing.port]]
name      = "lsu_rsp_valid*"
modes     = ["func"]
output_ns = [-0.030, 0.535]

[[timing.port]]
name      = "lsu_rsp_rdata*"
modes     = ["func"]
output_ns = [-0.030, 0.580]

[[timing.port]]
name      = "seq_top_alive*"
modes     = ["func"]
input_ns  = [0.000, 0.685]

[[timing.port]]
name      = "seq_cmd_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.530]

[[timing.port]]
name      = "seq_cmd_vd*"
modes     = ["func"]
input_ns  = [0.000, 0.705]

[[timing.port]]
name      = "seq_cmd_vs1*"
modes     = ["func"]
input_ns  = [0.000, 0.680]

[[timing.port]]
name      = "seq_cmd_vs2*"
modes     = ["func"]
input_ns  = [0.000, 0.690]

[[timing.port]]
name      = "seq_cmd_sew*"
modes     = ["func"]
input_ns  = [0.000, 0.640]

[[timing.port]]
name      = "seq_cmd_vl*"
modes     = ["func"]
input_ns  = [0.000, 0.695]

[[timing.port]]
name      = "seq_cmd_vta*"
modes     = ["func"]
input_ns  = [0.000, 0.640]

[[timing.port]]
name      = "seq_cmd_ei16*"
modes     = ["func"]
input_ns  = [0.000, 0.675]

[[timing.port]]
name      = "seq_cmd_reshuffle*"
modes     = ["func"]
input_ns  = [0.000, 0.645]

[[timing.port]]
name      = "seq_cmd_old_sew*"
modes     = ["func"]
input_ns  = [0.000, 0.655]

[[timing.port]]
name      = "seq_pair_alive*"
modes     = ["func"]
output_ns = [0.000, 0.475]

[[timing.port]]
name      = "seq_cmd_ready*"
modes     = ["func"]
output_ns = [0.000, 0.510]

[[timing.port]]
name      = "seq_done*"
modes     = ["func"]
output_ns = [0.000, 0.455]

[[timing.port]]
name      = "xbar_req_out_credit*"
modes     = ["func"]
input_ns  = [0.000, 0.650]

[[timing.port]]
name      = "xbar_req_in_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.670]

[[timing.port]]
name      = "xbar_req_in_payload*"
modes     = ["func"]
input_ns  = [0.000, 0.685]

[[timing.port]]
name      = "xbar_rsp_out_credit*"
modes     = ["func"]
input_ns  = [0.000, 0.650]

[[timing.port]]
name      = "xbar_word_in_valid*"
modes     = ["func"]
input_ns  = [0.000, 0.640]

[[timing.port]]
name      = "xbar_word_in_payload*"
modes     = ["func"]
input_ns  = [0.000, 0.665]

[[timing.port]]
name      = "xbar_req_out_valid*"
modes     = ["func"]
output_ns = [0.000, 0.575]

[[timing.port]]
name      = "xbar_req_out_payload*"
modes     = ["func"]
output_ns = [0.000, 0.660]

[[timing.port]]
name      = "xbar_req_in_credit*"
modes     = ["func"]
output_ns = [0.000, 0.485]

[[timing.port]]
name      = "xbar_rsp_out_valid*"
modes     = ["func"]
output_ns = [0.000, 0.670]

[[timing.port]]
name      = "xbar_rsp_out_payload*"
modes     = ["func"]
output_ns = [0.000, 0.720]

[[timing.port]]
name      = "xbar_word_in_credit*"
modes     = ["func"]
output_ns = [0.000, 0.560]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.000, 4.165]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
output_ns = [0.000, 4.230]
