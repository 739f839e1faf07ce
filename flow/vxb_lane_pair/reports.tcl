# ============================================================================
# reports.tcl
# Timing, clock and area reports of a stage
# ============================================================================

# Worst setup and hold slack of each corner, as one summary line each
proc corner_slacks {} {
  global corners
  set lines {}
  foreach corner $corners {
    foreach {side kind} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
      lappend lines [format "%-5s %-5s %8.1f" $corner $kind $slack]
    }
  }
  return [join $lines \n]
}

proc stage_reports {} {
  global stage_dir corners

  foreach corner $corners {
    report_checks -path_delay max -corner $corner -sort_by_slack -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
      > $stage_dir/setup_paths_$corner.rpt
    report_checks -path_delay min -corner $corner -sort_by_slack -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
      > $stage_dir/hold_paths_$corner.rpt
    report_checks -path_delay max -corner $corner -sort_by_slack -group_path_count 200 \
      -format end -digits 1 > $stage_dir/setup_ends_$corner.rpt
    report_checks -path_delay min -corner $corner -sort_by_slack -group_path_count 200 \
      -format end -digits 1 > $stage_dir/hold_ends_$corner.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/limits.rpt

  set summary [open $stage_dir/summary.rpt w]
  puts $summary [corner_slacks]
  close $summary
  report_tns -max -digits 1 >> $stage_dir/summary.rpt
  report_tns -min -digits 1 >> $stage_dir/summary.rpt
  report_design_area >> $stage_dir/summary.rpt
  if {$::clock_tree_built} {
    report_clock_skew -digits 1 >> $stage_dir/summary.rpt
    report_clock_skew -hold -digits 1 >> $stage_dir/summary.rpt
    report_clock_latency -digits 1 >> $stage_dir/summary.rpt
  }
  report_cell_usage -verbose > $stage_dir/cells.rpt
  puts [exec cat $stage_dir/summary.rpt]
}
