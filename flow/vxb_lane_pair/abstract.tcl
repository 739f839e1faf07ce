# ============================================================================
# abstract.tcl
# Partition LEF, timing view and clock latency of one corner
# ============================================================================

# A session with several corners loaded gives every view the slow corner's
# clock-to-output, so the make rule runs this once a corner, with that
# corner's libraries alone. The constraints come without set_driving_cell,
# whose clock port driver would be counted into every arc.
source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name vxb_lane_pair_$corner -cell_name vxb_lane_pair \
  $stage_dir/vxb_lane_pair_$corner.lib

# The LEF is the same at every corner and is written with the slow view.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/vxb_lane_pair.lef
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# The mean arrival at the partition's registers, from the clock port, which
# the top balances its own tree against.
set report [open $stage_dir/insertion_$corner.rpt w]
foreach clock {clk_core clk_ring} {
  puts $report [format "%-9s %-3s mean register arrival %7.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -digits 1 >> $stage_dir/insertion_$corner.rpt
