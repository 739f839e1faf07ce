# Spadebill-VXB top level, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_32x46 = 1.0 }

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = "arith_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Gather throughput and latency
[[goal]]
figure = "bench_gather_rate"
min = 4.0

[[goal]]
figure = "bench_gather_stream_rate"
min = 4.0

[[goal]]
figure = "bench_gather_latency_cycles"
max = 16

# Outline held since RTL freeze: 635.256 x 170.100 um
[[goal]]
figure = "die_area_um2"
max = 108058
