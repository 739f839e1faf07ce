# ============================================================================
# flat_timing.tcl
# Timing across both levels from their routed netlists
# ============================================================================

source scripts/flat_design.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary [open $out_dir/summary_$mode.rpt w]
set failed {}
foreach corner $corners {
  foreach {side kind} {max setup min hold} {
    report_checks -path_delay $side -corner $corner -sort_by_slack -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1 \
      > $out_dir/${kind}_paths_${mode}_$corner.rpt
    report_checks -path_delay $side -corner $corner -sort_by_slack -group_path_count 200 \
      -format end -digits 1 > $out_dir/${kind}_ends_${mode}_$corner.rpt
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "flat timing: no $kind path at $corner" }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    set count [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $summary [format "%-5s %-5s %-5s worst %8.1f ps, %6d failing ends" $mode $corner $kind $slack $count]
    if {$slack < 0} { lappend failed "$kind at $corner" }
  }
}
close $summary
puts [exec cat $out_dir/summary_$mode.rpt]

if {[llength $failed]} { error "flat timing in $mode fails [join $failed {, }]" }
