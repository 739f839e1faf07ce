# ============================================================================
# pdn.tcl
# Power grid of the lane pair
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 straps run north to south over cells
# and banks alike and take the banks' M4 supply bars. M6 straps across them
# are the partition's supply pins, which the top joins from M7. Both pitches
# are 5.4 um (20 rows), and the M5 pair takes 6% of the M5 tracks, which the
# arithmetic and load-store wires need for their vertical escape. The
# floorplan keeps the edge pins clear of the M5 straps.
source flow/vxb_lane_pair/straps.tcl

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank's M4 supply bars join the M5 straps that cross it. The halo keeps
# the core rails 1.08 um off, as the rows are.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.08
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies VDD VSS
check_macros 0.054 0.270
save_stage
