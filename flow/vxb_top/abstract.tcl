# ============================================================================
# abstract.tcl
# Top LEF and timing view of one corner
# ============================================================================

# As for the partition, each corner is written in a session of its own with
# that corner's libraries alone, from constraints without set_driving_cell.
source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name vxb_top_$corner -cell_name vxb_top \
  $stage_dir/vxb_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/vxb_top.lef
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
set report [open $stage_dir/insertion_$corner.rpt w]
foreach clock {clk_core clk_ring} {
  puts $report [format "%-9s %-3s mean register arrival %7.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
close $report
