# ============================================================================
# vxb_lane_pair_eco.toml
# Sign-off configuration of the partition's ECO revision
# ============================================================================

include = "signoff/vxb_lane_pair.limits.toml"
design  = "designs/vxb_lane_pair_eco.json"

# The patched RTL's netlist (make eco-synth) and the routed partition of the
# physical ECO (make eco-layout)
[files]
synth = "build/vxb_lane_pair_eco/synth/vxb_lane_pair.v"
def   = "build/vxb_lane_pair_eco/final/vxb_lane_pair.def"
gds   = "build/vxb_lane_pair_eco/final/vxb_lane_pair.gds"

# Frozen against the base revision's routed partition, read as DEF
[frozen]
start  = "build/vxb_lane_pair/final/vxb_lane_pair.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V5", "M6"]
except = ["u_lane*.u_wait.wait_count*", "u_lane*.u_wait.force_grant*"]
reason = "the wait counter and forced-cycle flip-flops of each lane, 5 a lane, are new sinks on existing leaves of the clk_core tree; M5 and M6 hold the grid's straps, while M1 and M2 carry both the row rails and the ECO's own wiring"

# ECO targets
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 400

[[goal]]
figure = "bench_gather_wait_max_cycles"
max    = 16

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vxb_lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxb_lane_pair.shift.sdc"]

# Port budgets, each the top's worst measured share of the bus and half of
# what the cycle leaves over. scripts/port_budget.py holds the top's final
# layout to the same figures.

# Arithmetic lanes, straight to the top's south ports
[[timing.port]]
name      = "arith_rd_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.580]

[[timing.port]]
name      = "arith_rd_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.530]

[[timing.port]]
name      = "arith_wr_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.560]

[[timing.port]]
name      = "arith_wr_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.540]

[[timing.port]]
name      = "arith_wr_wdata*"
modes     = ["func"]
input_ns  = [0.0, 0.625]

[[timing.port]]
name      = "arith_rd_ready*"
modes     = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name      = "arith_rd_rvalid*"
modes     = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name      = "arith_rd_rdata*"
modes     = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = "arith_wr_ready*"
modes     = ["func"]
output_ns = [0.0, 0.525]

# Load-store unit, straight to the top's north ports
[[timing.port]]
name      = "lsu_req_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.565]

[[timing.port]]
name      = "lsu_req_write*"
modes     = ["func"]
input_ns  = [0.0, 0.625]

[[timing.port]]
name      = "lsu_req_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.575]

[[timing.port]]
name      = "lsu_req_wdata*"
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "lsu_req_ready*"
modes     = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = "lsu_rsp_valid*"
modes     = ["func"]
output_ns = [0.0, 0.585]

[[timing.port]]
name      = "lsu_rsp_rdata*"
modes     = ["func"]
output_ns = [0.0, 0.625]

# Sequencer
[[timing.port]]
name      = "seq_top_alive*"
modes     = ["func"]
input_ns  = [0.0, 0.770]

[[timing.port]]
name      = "seq_cmd_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.555]

[[timing.port]]
name      = "seq_cmd_vd*"
modes     = ["func"]
input_ns  = [0.0, 0.770]

[[timing.port]]
name      = "seq_cmd_vs1*"
modes     = ["func"]
input_ns  = [0.0, 0.790]

[[timing.port]]
name      = "seq_cmd_vs2*"
modes     = ["func"]
input_ns  = [0.0, 0.760]

[[timing.port]]
name      = "seq_cmd_sew*"
modes     = ["func"]
input_ns  = [0.0, 0.730]

[[timing.port]]
name      = "seq_cmd_vl*"
modes     = ["func"]
input_ns  = [0.0, 0.765]

[[timing.port]]
name      = "seq_cmd_vta*"
modes     = ["func"]
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "seq_cmd_ei16*"
modes     = ["func"]
input_ns  = [0.0, 0.755]

[[timing.port]]
name      = "seq_cmd_reshuffle*"
modes     = ["func"]
input_ns  = [0.0, 0.730]

[[timing.port]]
name      = "seq_cmd_old_sew*"
modes     = ["func"]
input_ns  = [0.0, 0.735]

[[timing.port]]
name      = "seq_pair_alive*"
modes     = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = "seq_cmd_ready*"
modes     = ["func"]
output_ns = [0.0, 0.575]

[[timing.port]]
name      = "seq_done*"
modes     = ["func"]
output_ns = [0.0, 0.465]

# Crossbars
[[timing.port]]
name      = "xbar_req_out_credit*"
modes     = ["func"]
input_ns  = [0.0, 0.740]

[[timing.port]]
name      = "xbar_req_out_valid*"
modes     = ["func"]
output_ns = [0.0, 0.655]

[[timing.port]]
name      = "xbar_req_out_payload*"
modes     = ["func"]
output_ns = [0.0, 0.745]

[[timing.port]]
name      = "xbar_req_in_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.790]

[[timing.port]]
name      = "xbar_req_in_payload*"
modes     = ["func"]
input_ns  = [0.0, 0.765]

[[timing.port]]
name      = "xbar_req_in_credit*"
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "xbar_rsp_out_credit*"
modes     = ["func"]
input_ns  = [0.0, 0.740]

[[timing.port]]
name      = "xbar_rsp_out_valid*"
modes     = ["func"]
output_ns = [0.0, 0.730]

[[timing.port]]
name      = "xbar_rsp_out_payload*"
modes     = ["func"]
output_ns = [0.0, 0.785]

[[timing.port]]
name      = "xbar_word_in_valid*"
modes     = ["func"]
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "xbar_word_in_payload*"
modes     = ["func"]
input_ns  = [0.0, 0.730]

[[timing.port]]
name      = "xbar_word_in_credit*"
modes     = ["func"]
output_ns = [0.0, 0.650]

# Register ring, one figure each way
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.165]
output_ns = [0.0, 4.230]

[[timing.port]]
name      = "pair_id*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power workload: the sustained gather run, between the figures it prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.count_enable_ring", "u_ring_node.snapshot_request", "u_ring_node.snapshot_ack_core"]
reason = "COUNT_ENABLE (ring to core), the snapshot request (ring to core) and its acknowledge (core to ring) each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot"]
to     = ["u_ring_node.holding"]
reason = "the holding registers load the core's snapshot only on the synchronized acknowledge, after the core has stopped writing it"

[[crossing]]
scheme = "static"
from   = ["pair_id"]
reason = "tied to a constant at the top"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset.stage3"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2", "u_ring_reset.stage3"]
reason = "asynchronous ring reset pin into its synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_ring_n"]
reason = "the synchronized reset asserts through the synchronizer's clear, at once, so that the ports stop accepting; every register behind it is held at its reset value from the next edge on, and the release is synchronous"
