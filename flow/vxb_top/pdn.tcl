# ============================================================================
# pdn.tcl
# Power grid of the top level
# ============================================================================

source flow/vxb_top/setup.tcl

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
# M7 straps cross the whole strip, over the partitions too, and are the
# top's supply pins, which the chip's M8 straps feed. In the rows, M1 and M2
# rails reach M5 straps, which M6 straps join to M7. All three strap layers
# repeat every 10.8 um (40 rows), half the density of the partition's, so
# that the corridor keeps its M4 and M6 tracks for the crossbar wires.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 5.280 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' supply pins are M6 straps, which the M7 straps cross. The
# cut pitch spaces the V6 cuts as the kit's rules ask; the grid builder's
# own pitch puts them too close. The core's M6 straps stop 1.08 um short of
# each partition: ended at its edge, they broke M6 spacing to the ends of
# its own straps of the other net.
define_pdn_grid -name partitions -macro -cells vxb_lane_pair -voltage_domains CORE -halo 1.08
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Response buffer macros
# ----------------------------------------------------------------------------
# The buffer macros' supply bars on M4 join M5 straps of their own, two of
# each net across every macro, which the core's M6 straps then cross.
define_pdn_grid -name buffers -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid buffers -layer M5 -width 0.120 -spacing 1.368 -pitch 2.976 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies VDD VSS
check_macros 0.054 0.270
save_stage
