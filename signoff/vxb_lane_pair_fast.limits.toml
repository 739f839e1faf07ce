# Spadebill-VXB lane-pair partition, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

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

# Outline held since RTL freeze: 130.896 x 120.960 um
[[goal]]
figure = "die_area_um2"
max = 15834
