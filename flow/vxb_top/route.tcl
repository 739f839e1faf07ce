# ============================================================================
# route.tcl
# Detailed route of the top level
# ============================================================================

source flow/vxb_top/setup.tcl
source flow/vxb_top/reports.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $stage_dir/drc.rpt {*}$route_args -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Extraction can read a few ends below the global route's estimate at the
# fast corner. Only those that miss the earlier stages' 5 ps are padded
# again, so that ends which meet keep their routes. Setup is repaired at
# high effort, for any gain and with the extra rounds, since the last misses
# lie within 2% of the period on a few long paths. It aims at 15 ps, since
# sign-off's extraction read those paths 8 ps later than this stage's.
set_effort high
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin 15 -all_gains -more_rounds -hold_margin 5 \
  -hold_args {-hold_missed_only} -extract_args $extract_args -route_args $route_args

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
check_top_constraints $stage_dir/check_setup.rpt
clock_balance_report $stage_dir/clock_balance.rpt
stage_reports
