# ============================================================================
# vxb_lane_pair_eco.toml
# Sign-off configuration of the partition's ECO revision
# ============================================================================

include = ["signoff/vxb_lane_pair.limits.toml", "signoff/vxb_lane_pair.budgets.toml"]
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

# Port budgets of the functional buses, generated from the partition's
# budget table into the included file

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

# Partition testbench, the top's side played by the bench
[[extra_bench]]
top       = "vxb_pair_tb"
files     = ["build/eco/src/tb/vxb_pair_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1 +pair=3", "+seed=2 +pair=0"]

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
