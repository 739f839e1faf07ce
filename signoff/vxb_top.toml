# ============================================================================
# vxb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/vxb_top.limits.toml"
design  = "designs/vxb_top.json"

[files]
synth = "build/vxb_top/synth/vxb_top.v"
def   = "build/vxb_top/final/vxb_top.def"
gds   = "build/vxb_top/final/vxb_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vxb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxb_top.shift.sdc"]

# Port budgets of the test ports, which the specification leaves to the block
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Power workload: the sustained gather run, between the figures it prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Macros
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The partition's run of the same grade is named, since its run of the
# other grade judges the same GDS and RTL and would otherwise serve as well.
[[macro]]
name   = "vxb_lane_pair"
lef    = "build/vxb_lane_pair/abstract/vxb_lane_pair.lef"
gds    = "build/vxb_lane_pair/final/vxb_lane_pair.gds"
lib    = { slow = "build/vxb_lane_pair/abstract/vxb_lane_pair_SS.lib", typical = "build/vxb_lane_pair/abstract/vxb_lane_pair_TT.lib", fast = "build/vxb_lane_pair/abstract/vxb_lane_pair_FF.lib" }
report = "build/signoff/vxb_lane_pair/report.json"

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
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_sync.stage3"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_ring_reset_sync.stage3"]
reason = "asynchronous ring reset pin into its synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_ring_n"]
reason = "the synchronized reset asserts through the synchronizer's clear, at once, so that the ports stop accepting; every register behind it is held at its reset value from the next edge on, and the release is synchronous"
