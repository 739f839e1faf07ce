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
# rails reach M5 straps, which M6 straps join to M7. M6 repeats every
# 10.8 um (40 rows), half the density of the partition's, so that the
# corridor keeps its M6 tracks for the crossbar wires. M5 repeats every
# 5.4 um: at 10.8 um the rails that end at the buffer macros' halo were fed
# from one side alone and dropped 13 mV (1.9%). M7, which the signals hardly
# use, also repeats every 5.4 um, so that both nets cross every buffer
# macro.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.580 -pitch 5.4  -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.700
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
# Each buffer macro draws about 6.5 mW at sign-off's activity, 9 mA. Fed by
# one M5 strap of each net that met the core's M6 straps once or twice, the
# macros dropped 86 mV (12%) at sign-off. The macro
# grid now joins the macros' M4 bars to two M5 straps of each net, which M6
# straps every 2.16 um take to the M7 straps crossing each macro, so that no
# current runs more than a few um on a thin layer.
define_pdn_grid -name buffers -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid buffers -layer M5 -width 0.312 -spacing 0.688 -pitch 2.0  -offset 0.5
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies VDD VSS
check_macros 0.054 0.270
save_stage
