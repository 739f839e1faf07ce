# ============================================================================
# straps.tcl
# Supply strap sizes shared by floorplan and grid
# ============================================================================

# M5 straps run north to south over cells and banks, a VDD and VSS pair
# every 5.4 um (20 rows). M6 straps across them are the partition's supply
# pins. Offsets count from the core's lower left corner.
set m5_strap_width   0.120
set m5_strap_spacing 0.072
set m5_strap_pitch   5.40
set m5_strap_offset  1.296

set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.40
set m6_strap_offset  1.350
