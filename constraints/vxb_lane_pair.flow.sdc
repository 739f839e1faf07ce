# ============================================================================
# vxb_lane_pair.flow.sdc
# Layout constraints of the lane pair, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

source constraints/vxb_lane_pair.func_fast.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The layout steps see scan_en switch, so that the shift paths from each
# flop to the next one's scan input are timed and get hold repair beside the
# functional paths. The sign-off modes hold it at 0 and at 1.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]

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
