# ============================================================================
# vxb_lane_pair.func_fast.sdc
# Functional mode constraints of the lane-pair partition, 1.1 GHz grade
# ============================================================================
# Times in ps, capacitances in fF. clk_core runs at 909 ps; every other
# constraint, the one-cycle bounds at the new period included, is that of
# the 1.0 GHz grade in vxb_lane_pair.func.sdc, which this file reads.

set ::vxb_core_period 909
source constraints/vxb_lane_pair.func.sdc
# The period is left unset, so that a later reading of the 1.0 GHz file in the
# same session takes 1000 ps again.
unset ::vxb_core_period
