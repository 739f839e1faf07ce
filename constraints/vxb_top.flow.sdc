# ============================================================================
# vxb_top.flow.sdc
# Layout constraints of the top level, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

source constraints/vxb_top.func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The layout steps see scan_en switch, so that the shift paths of the top's
# own chains are timed and get hold repair beside the functional paths. The
# sign-off modes hold it at 0 and at 1. Its own tree spans the strip and
# reaches about 7,600 flops, so the port gets no outside delay: the tester
# sets it several shift cycles ahead of a capture.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core -max 0   [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]

# The ring's flops take scan_en on their own clock. The bound on paths from
# clk_core to clk_ring is for data crossing between the domains, and scan_en
# is one static pin: counted from the core's mean arrival it left about
# 150 ps for a tree that spans the strip, and the repair resized the whole
# top for it. Each domain therefore times scan_en on its own clock only.
set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Reset removal
# ----------------------------------------------------------------------------
# In shift mode the tester drives the resets on the shift clock, which times
# removal at the reset synchronizers' clears. The functional constraints
# leave that unchecked, so here the resets get a least input delay and the
# early check back, and hold repair pads those few wires.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]
