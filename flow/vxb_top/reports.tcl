# ============================================================================
# reports.tcl
# Timing, clock balance and area reports of a top stage
# ============================================================================

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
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

# Worst setup slack between registers alone, the partitions and buffer
# macros counted as registers, apart from the port paths.
proc register_slacks {} {
  set lines {}
  foreach group {clk_core clk_ring} {
    set paths [find_timing_paths -path_group $group -from [all_registers -clock_pins] \
      -to [all_registers -data_pins] -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    lappend lines [format "%-8s registers %8.1f" $group $slack]
  }
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The top's mean register arrival at each corner, against the arrival at
# each partition's clock pin plus the mean register arrival inside the
# partition that its view session reports. Pin arrivals are the late one of
# the slow corner and the early one of the fast corner.
proc partition_insertion {corner clock} {
  set report $::env(FLOW_BUILD)/vxb_lane_pair/abstract/insertion_$corner.rpt
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp "$clock\\s+$corner\\s+mean register arrival\\s+(\\S+) ps" $text -> time]} {
    error "no $clock insertion in $report"
  }
  return $time
}

proc clock_balance_report {file} {
  global corners
  set channel [open $file w]
  foreach clock {clk_core clk_ring} {
    set top_mean {}
    foreach corner $corners { lappend top_mean $corner [mean_clock_arrival $clock $corner] }
    puts $channel [format "%-8s top registers, mean: %s" $clock \
      [join [lmap {corner time} $top_mean { format "%s %.1f ps" $corner $time }] ", "]]
    foreach k {0 1 2 3} {
      set pin [get_pins u_pair$k/$clock]
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set slow [expr {$late + [partition_insertion SS $clock]}]
      set fast [expr {$early + [partition_insertion FF $clock]}]
      puts $channel [format "%-8s u_pair%d pin %.1f / %.1f ps, registers slow %.1f (%+.1f), fast %.1f (%+.1f)" \
        $clock $k $late $early $slow [expr {$slow - [dict get $top_mean slow]}] \
        $fast [expr {$fast - [dict get $top_mean fast]}]]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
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
  puts $summary [register_slacks]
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
