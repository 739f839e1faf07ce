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
set route_args {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -output_drc $stage_dir/drc.rpt {*}$route_args -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# Extraction reads a few port registers' hold some 5 ps below the global
# route's estimate at the fast corner. They alone are padded again on the
# routed wires, to 5 ps, the margin of the earlier stages. Left to itself,
# the repair also kept slack in hand at ends that met the margin, and took
# 340 buffers for three ends.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -hold_margin 5 -hold_args {-hold_missed_only} -extract_args $extract_args \
  -route_args $route_args

detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
save_stage
if {$violations} { error "detailed route left $violations violations, see drc_check.rpt" }
if {$antennas} { error "$antennas antenna violations after detailed route" }

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports
