# ============================================================================
# groute.tcl
# Global route, repair, corridor load and partition wire lengths
# ============================================================================

source flow/vxb_top/setup.tcl
source flow/vxb_top/reports.tcl

# Every layer is derated by the platform's usual quarter, which leaves the
# detailed router room at pin access and around the straps.
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route that overflows is an error. It is then made again with the
# overflow kept, so that the overflow can be read and placed; the stage
# fails once its reports are written.
proc route_globally {args} {
  global stage_dir
  set report $stage_dir/congestion.rpt
  file delete -force $report
  if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
    puts "global route: $message"
    global_route -congestion_report_file $report -allow_congestion {*}$args
    return 1
  }
  return 0
}

# Overflowing gcell edges of the congestion report, in a box and outside.
proc overflow_in {box} {
  global stage_dir
  lassign $box x0 y0 x1 y1
  set inside {0 0}
  set outside {0 0}
  set report $stage_dir/congestion.rpt
  if {![file exists $report]} { return [list $inside $outside] }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {match tracks ex0 ey0 ex1 ey1} [regexp -all -inline $pattern $text] {
    set x [expr {500.0 * ($ex0 + $ex1)}]
    set y [expr {500.0 * ($ey0 + $ey1)}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside [list [expr {[lindex $inside 0] + 1}] [expr {[lindex $inside 1] + $tracks}]]
    } else {
      set outside [list [expr {[lindex $outside 0] + 1}] [expr {[lindex $outside 1] + $tracks}]]
    }
  }
  return [list $inside $outside]
}

set overflow [route_globally]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Repair runs at high effort, as behind the tree, and hold is padded by
# buffers alone at the ends that miss the margin. On global routes the
# top's clock tree reads 75 to 115 ps later than on placement estimates or
# extracted wires, while the partitions' clock pins move by 40 to 60 ps, so
# the partitions' registers seem 25 to 50 ps ahead of the top's. With slack
# kept in hand as well, this repair took 5,913 buffers, most of them on
# paths out of the partitions whose hold is met once routed.
set_effort high
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -hold_missed_only -max_buffer_percent 40
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt} message]} {
  puts "incremental global route: $message"
  set overflow [route_globally]
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF states no antenna rule, so the check finds nothing to
# repair, and a violation would stop the stage.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} { error "$antennas antenna violations on global routes" }

# ----------------------------------------------------------------------------
# Corridor cut
# ----------------------------------------------------------------------------
# Nets whose horizontal routes cross the vertical line beside the center,
# on its west and east sides, within the corridor, by layer, against the
# tracks that the corridor holds there.
lassign [corridor_box] corridor_x0 corridor_y0 corridor_x1 corridor_y1
lassign [center_box] center_x0 center_y0 center_x1 center_y1

set report [open $stage_dir/corridor.rpt w]
puts $report [format "%-6s %-6s %8s %8s %7s" side layer nets tracks use]
foreach side {west east} cut_x [list $center_x0 $center_x1] {
  foreach layer {M2 M4 M6} {
    set crossing($layer) 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni {M2 M4 M6}} continue
      if {[$box xMin] >= $cut_x || [$box xMax] <= $cut_x} continue
      if {[$box yMax] <= $corridor_y0 || [$box yMin] >= $corridor_y1} continue
      lappend layers $layer
    }
    foreach layer [lsort -unique $layers] {
      incr crossing($layer)
    }
  }
  foreach layer {M2 M4 M6} {
    set pitch [[[$db getTech] findLayer $layer] getPitchY]
    set tracks [expr {($corridor_y1 - $corridor_y0) / $pitch}]
    puts $report [format "%-6s %-6s %8d %8d %6.1f%%" $side $layer $crossing($layer) $tracks \
      [expr {100.0 * $crossing($layer) / $tracks}]]
  }
}
# The router stops once no gcell edge is short of real tracks, and then
# leaves a few edges over the derated capacity, which its report lists.
# These are counted here; an edge short of real tracks fails the stage.
lassign [overflow_in [corridor_box]] corridor_overflow other_overflow
puts $report [format "over the derated capacity in the corridor: %d tracks on %d gcell edges" \
  [lindex $corridor_overflow 1] [lindex $corridor_overflow 0]]
puts $report [format "over the derated capacity elsewhere:       %d tracks on %d gcell edges" \
  [lindex $other_overflow 1] [lindex $other_overflow 0]]
close $report

# ----------------------------------------------------------------------------
# Wires between partition pins and the center
# ----------------------------------------------------------------------------
# For every crossbar, sequencer and ring pin of a partition, the worst
# clocked path through it gives the top's register or macro at the other
# end; paths from the reset ports are left out. The report
# holds the distance along x and y from the pin to that cell, and the share
# of the period that the top takes: clock to pin for the partition's inputs,
# and pin to capture with setup and uncertainty for its outputs. The
# partition's port budgets are the period less that share.
proc cell_xy {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    set box [[$db_pin getInst] getBBox]
  } else {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wires [open $stage_dir/partition_wires.rpt w]
puts $wires [format "%-8s %-14s %5s %8s %8s %8s %9s" partition interface pins \
  min_um median_um max_um top_ps]
foreach k {0 1 2 3} {
  foreach interface {xbar_req_out xbar_req_in xbar_rsp_out xbar_word_in seq ring} {
    set distances {}
    set top_time 0.0
    foreach pin [get_pins u_pair$k/${interface}_*] {
      set path [lindex [find_timing_paths -from [all_clocks] -through $pin -path_delay max -sort_by_slack] 0]
      if {$path eq ""} continue
      set output [expr {[get_property $pin direction] eq "output"}]
      set far [expr {$output ? [get_property $path endpoint] : [get_property $path startpoint]}]
      lassign [cell_xy $pin] pin_x pin_y
      lassign [cell_xy $far] far_x far_y
      lappend distances [expr {1e-3 * (abs($far_x - $pin_x) + abs($far_y - $pin_y))}]
      set pin_arrival 0.0
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set pin_arrival [get_property $point arrival]
        }
      }
      if {$output} {
        set period [get_property [get_property $path endpoint_clock] period]
        set share [expr {[get_property $path arrival] - $pin_arrival + $period - [get_property $path required]}]
      } else {
        set share $pin_arrival
      }
      set top_time [expr {max($top_time, $share)}]
    }
    if {![llength $distances]} continue
    set distances [lsort -real $distances]
    puts $wires [format "%-8s %-14s %5d %8.1f %8.1f %8.1f %9.1f" u_pair$k $interface \
      [llength $distances] [lindex $distances 0] [lindex $distances [expr {[llength $distances] / 2}]] \
      [lindex $distances end] $top_time]
  }
}
close $wires

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_top_constraints $stage_dir/check_setup.rpt
clock_balance_report $stage_dir/clock_balance.rpt
stage_reports
report_wire_length -summary -global_route >> $stage_dir/summary.rpt

if {$overflow} {
  write_db $stage_dir/overflow.odb
  error "the global route overflows, see $stage_dir/congestion.rpt"
}
save_stage
