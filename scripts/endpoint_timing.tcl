# ============================================================================
# endpoint_timing.tcl
# Failing setup endpoints of the flat design, one row each
# ============================================================================

source scripts/flat_design.tcl

set corner slow
set table $out_dir/endpoints_$mode.tsv

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising clock edge at a pin, in ps, at the
# corner of the table. A pin that no rising edge reaches stops the run.
proc clock_arrival {pin} {
  global corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
    error "endpoint timing: no rising clock arrival at $pin"
  }
  return [list $early $late]
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# Pins of a clock path from the clock port to its last pin. The timer
# lists them from the far end.
proc root_first {pins} { lreverse [lmap pin $pins { get_full_name $pin }] }

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "endpoint timing: [llength $ends] failing setup endpoints at $corner in $mode"

set rows {}
set path_cells [dict create]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [get_full_name $start_pin]
  set endpoint [get_full_name $end_pin]
  set group [$end path_group_name]
  set target [$end target_clk_path]
  if {$target eq "NULL"} { error "endpoint timing: $endpoint has no capture clock ($group)" }

  set slack    [ps [$end slack]]
  set arrival  [ps [$end data_arrival_time]]
  set required [ps [$end data_required_time]]
  set period   [ps [$end target_clk_time]]
  set capture  [ps [$end target_clk_delay]]
  set crpr     [ps [$end check_crpr]]
  if {[$end is_output_delay]} {
    set setup 0.0
    set output_delay [ps [$end margin]]
  } else {
    set setup [ps [$end margin]]
    set output_delay 0.0
  }
  set uncertainty [expr {$period + $capture + $crpr - $setup - $output_delay - $required}]
  set capture_pins [root_first [$target pins]]

  # Launch clock. A register's clock path comes with its data path. An
  # input port's delay counts from a reference register, whose arrival only
  # the report gives, and the timer credits no common path to it.
  set points [$end points]
  set first [lindex $points 0]
  if {[get_property $start_pin is_port]} {
    with_output_to_variable text [list report_checks -path_delay max -corner $corner \
      -from $start_pin -to $end_pin -format full_clock_expanded -digits 3]
    set launch_pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+ \^ (\S+) \(} $line -> name]} { set launch_pin $name }
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?input external delay} $line -> input_delay reference_at]} break
    }
    if {![info exists reference_at] || $launch_pin eq ""} {
      error "endpoint timing: no reference clock or input delay on the path from $start to $endpoint"
    }
    set launch [expr {$reference_at - $input_delay}]
    unset reference_at
    set launch_pins {}
    set external [expr {[ps [$first arrival]] - $launch}]
    set clock_to_output 0.0
  } else {
    set all [lmap pin [[$end path] pins] { get_full_name $pin }]
    set at [lsearch -exact $all $start]
    if {$at < 0} { error "endpoint timing: $start is not on its own path" }
    set launch_pins [lreverse [lrange $all $at+1 end]]
    set launch_pin [lindex $launch_pins end]
    set launch [lindex [clock_arrival $launch_pin] 1]
    set external 0.0
    set clock_to_output [expr {[ps [$first arrival]] - $launch}]
  }

  # Common clock path: the last pin that launch and capture share
  set branch ""
  foreach launch_name $launch_pins capture_name $capture_pins {
    if {$launch_name ne $capture_name} break
    set branch $launch_name
  }

  # Data path by stage: a load pin ends a wire, a driver pin a cell.
  # Buffers and inverters count as repeaters.
  set logic 0.0
  set repeaters 0.0
  set wire 0.0
  set cells 0
  if {![get_property $start_pin is_port]} {
    dict set path_cells [get_full_name [get_property $start_pin instance]] {}
  }
  set previous [ps [$first arrival]]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set time [ps [$point arrival]]
    set step [expr {$time - $previous}]
    set previous $time
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $step}]
      continue
    }
    incr cells
    dict set path_cells [get_full_name [get_property $pin instance]] {}
    if {[regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]]} {
      set repeaters [expr {$repeaters + $step}]
    } else {
      set logic [expr {$logic + $step}]
    }
  }

  # The parts must add up to the timer's slack.
  set data [expr {$arrival - $launch}]
  set parts [expr {$external + $clock_to_output + $logic + $repeaters + $wire}]
  set rebuilt [expr {$period - $uncertainty - $setup - $output_delay - $data - ($launch - $capture - $crpr)}]
  if {abs($parts - $data) > 0.5 || abs($rebuilt - $slack) > 0.5} {
    error [format "endpoint timing: %s does not add up (data %.1f against %.1f, slack %.1f against %.1f)" \
      $endpoint $parts $data $rebuilt $slack]
  }

  lappend rows [list $endpoint $start $group $slack $period $uncertainty $setup $output_delay \
    $launch $capture $crpr $branch $launch_pin [lindex $capture_pins end] \
    $data $external $clock_to_output $logic $repeaters $wire $cells]
}

# ----------------------------------------------------------------------------
# SLVT on the failing paths
# ----------------------------------------------------------------------------
# Every cell on a failing path that has an SLVT twin takes it, all at
# once, and each endpoint is timed again. The swap is undone before the
# clock is read without derates. The counts give the SLVT share that the
# swap would take at each level, partition cells counted once by their
# name inside the partition, since the four copies share one netlist.
read_lef $::env(FLAT_SLVT_LEF)
foreach corner_name $corners {
  foreach lib $::env(FLAT_SLVT_LIBS_[string toupper $corner_name]) { read_liberty -corner $corner_name $lib }
}

set swapped [dict create]
set top_swapped 0
set pair_swapped [dict create]
foreach cell [dict keys $path_cells] {
  set instance [get_cells $cell]
  set master [get_property $instance ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} continue
  replace_cell $instance ${base}_ASAP7_75t_SL
  dict set swapped $cell $master
  if {[regexp {^u_pair\d/(.*)$} $cell -> inside]} {
    dict set pair_swapped $inside {}
  } else {
    incr top_swapped
  }
}

set top_cells 0
set pair_cells 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set name [get_full_name $instance]
  if {[string match u_pair0/* $name]} { incr pair_cells } elseif {![string match u_pair* $name]} { incr top_cells }
}

set slvt_slack [dict create]
foreach row $rows {
  set endpoint [lindex $row 0]
  set object [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
  set path [lindex [find_timing_paths -path_delay max -corner $corner -to $object] 0]
  dict set slvt_slack $endpoint [ps [$path slack]]
}
set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
set channel [open $out_dir/slvt_$mode.txt w]
puts $channel [format "SLVT cells: top %d of %d, partition %d of %d" $top_swapped $top_cells \
  [dict size $pair_swapped] $pair_cells]
puts $channel [format "worst hold at FF with them: %.1f ps" [ps [$hold slack]]]
close $channel

dict for {cell master} $swapped { replace_cell [get_cells $cell] $master }

# ----------------------------------------------------------------------------
# Derate cost
# ----------------------------------------------------------------------------
# The clock takes launch less capture less the CRPR credit from the cycle.
# Timed again without derates, the same pins give the tree's own skew,
# and the rest is what the derates cost on the clock paths below the
# branch point. Early and late differ a little even without derates,
# because each carries its own slews, and the credit at the branch point
# keeps that part too.
set clock_pins {}
foreach row $rows {
  lassign $row - - - - - - - - - - - branch launch_pin capture_pin
  foreach pin [list $branch $launch_pin $capture_pin] {
    if {$pin ne ""} { dict set clock_pins $pin {} }
  }
}
unset_timing_derate
set nominal [dict create]
foreach pin [dict keys $clock_pins] { dict set nominal $pin [clock_arrival $pin] }

set channel [open $table w]
puts $channel [join {endpoint startpoint group slack period uncertainty setup output_delay \
  launch_latency capture_latency crpr clock branch_pin branch_latency skew derate \
  data_delay input_delay clock_to_output logic repeaters wire cells slvt_slack} \t]
foreach row $rows {
  lassign $row endpoint start group slack period uncertainty setup output_delay launch capture crpr \
    branch launch_pin capture_pin data external clock_to_output logic repeaters wire cells

  set clock [expr {$launch - $capture - $crpr}]
  set launch_nominal [lindex [dict get $nominal $launch_pin] 1]
  set capture_nominal [lindex [dict get $nominal $capture_pin] 0]
  if {$branch eq ""} {
    set branch_latency 0.0
    set credit 0.0
  } else {
    lassign [dict get $nominal $branch] branch_early branch_latency
    set credit [expr {$branch_latency - $branch_early}]
  }
  set skew [expr {$launch_nominal - $capture_nominal - $credit}]

  set fields [list $endpoint $start $group]
  foreach value [list $slack $period $uncertainty $setup $output_delay $launch $capture $crpr $clock] {
    lappend fields [format %.1f $value]
  }
  lappend fields [expr {$branch eq "" ? "-" : $branch}]
  foreach value [list $branch_latency $skew [expr {$clock - $skew}] $data $external \
                   $clock_to_output $logic $repeaters $wire] {
    lappend fields [format %.1f $value]
  }
  lappend fields $cells [format %.1f [dict get $slvt_slack $endpoint]]
  puts $channel [join $fields \t]
}
close $channel
puts "endpoint timing: wrote $table"
