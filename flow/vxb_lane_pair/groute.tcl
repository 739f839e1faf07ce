# ============================================================================
# groute.tcl
# Global route and repair on routed wire estimates
# ============================================================================

source flow/common/setup.tcl
source flow/vxb_lane_pair/reports.tcl

# Signals route on M2 to M6, the partition's layers. Clock nets keep off M2
# and M3, which the cell pins and short local wires crowd.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Congestion is judged here, before any detailed routing. A route that
# overflows stops the stage, after its congestion report and the database
# have been written for a look.
if {[catch {global_route -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
  write_db $stage_dir/overflow.odb
  error "global route: $message"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Delay cells are freed for hold repair, as behind the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF states no antenna rule, so the check finds nothing to
# repair, and a violation would stop the stage.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} { error "$antennas antenna violations on global routes" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_constraints $stage_dir/check_setup.rpt {rst_core_n rst_ring_n}
stage_reports
save_stage
