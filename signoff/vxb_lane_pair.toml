# ============================================================================
# vxb_lane_pair.toml
# Sign-off configuration of the lane-pair partition
# ============================================================================

include = "signoff/vxb_lane_pair.limits.toml"
design  = "designs/vxb_lane_pair.json"

[files]
synth = "build/vxb_lane_pair/synth/vxb_lane_pair.v"
def   = "build/vxb_lane_pair/final/vxb_lane_pair.def"
gds   = "build/vxb_lane_pair/final/vxb_lane_pair.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vxb_lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxb_lane_pair.shift.sdc"]

# Port budgets, derived from the top's hop lengths (Block Specification,
# section on partition port budgets)
[[timing.port]]
name      = "arith_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "lsu_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "xbar_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "seq_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "pair_id*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
