# ============================================================================
# route.tcl
# Detailed route of the lane pair
# ============================================================================

source flow/common/setup.tcl
source flow/vxb_lane_pair/reports.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
save_stage
if {$violations} { error "detailed route left $violations violations, see drc.rpt" }
if {$antennas} { error "$antennas antenna violations after detailed route" }

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports
