# ============================================================================
# cts.tcl
# Clock trees, buffer macro clocks and repair after the tree
# ============================================================================

source flow/vxb_top/setup.tcl
source flow/vxb_top/reports.tcl

# The platform's clock wire value is an average of the low layers. Clock
# nets route on M4 to M7, and M5's resistance is well under half of it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Buffer macros off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them
# well before the registers that read and write them. Their clock pins
# leave the clock net while the tree is built and join the register tree
# after it.
set buffer_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set pins {}
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend pins $pin
    set net [$pin getNet]
    $pin disconnect
  }
  lappend buffer_clocks $inst $pins $net
}
if {[llength $buffer_clocks] != 48} { error "expected 16 buffer macros, found [expr {[llength $buffer_clocks] / 3}]" }

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The partitions stay on the trees as sinks with the insertion delay of
# their timing views, so the tree reaches the top's registers as late as
# the partitions' own registers. Skew is bounded, since every register on
# a port path must lie within 30 ps of the mean arrival, and the tree may
# not spend it on data paths. The tree is built of LVT buffers, whose
# shorter insertion delay keeps the 5% derates between launch and capture
# small.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -useful_skew 0

# ----------------------------------------------------------------------------
# Partition registers onto the top's mean
# ----------------------------------------------------------------------------
# The tree builder balances a partition's clock pin against the latest
# register behind it (the view's max_clock_tree_path), which leaves the
# partition's registers some 30 ps ahead of the top's on average, and flat
# timing then reads every port budget that much early. Each partition pin
# gets buffers in front of it, one at a time, for as long as its registers'
# mean (the pin's arrival plus the mean insertion that the partition's view
# session reports for that corner) lies before the top's mean at both
# corners and a buffer brings the worse corner closer. Arrivals are the
# midpoint of early and late, as the port budgets count them. The buffer is
# a strong one, about 25 ps: a BUFx2 overshot by up to 15 ps, and routing
# moved the partitions' pins a further 10 to 25 ps later, onto the response
# paths that close by a few ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

proc clock_midpoint {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's mean less the partition registers' mean, at the slow and the
# fast corner
proc partition_gaps {pin clock} {
  set gaps {}
  foreach corner {slow fast} view {SS FF} {
    lappend gaps [expr {[mean_clock_arrival $clock $corner] - [clock_midpoint $pin $clock $corner] \
      - [partition_insertion $view $clock]}]
  }
  return $gaps
}

proc worst_gap {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }

foreach clock {clk_core clk_ring} {
  foreach k {0 1 2 3} {
    set pin [get_pins u_pair$k/$clock]
    set iterm [[$block findInst u_pair$k] findITerm $clock]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gaps [partition_gaps $pin $clock]
    set added 0
    while {$added < 6 && [tcl::mathfunc::min {*}$gaps] > 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.0}]] \
        -buffer_name u_pair${k}_${clock}_delay -net_name u_pair${k}_${clock}_delay
      estimate_parasitics -placement
      set trial [partition_gaps $pin $clock]
      if {[worst_gap $trial] < [worst_gap $gaps]} {
        set gaps $trial
        incr added
        continue
      }

      # The buffer overshoots: it drives the partition pin and nothing else.
      set driver ""
      foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq "" || ![string match u_pair${k}_${clock}_delay* [$driver getName]]} {
        error "no delay buffer in front of u_pair$k/$clock"
      }
      remove_buffers [get_cells [$driver getName]]
      estimate_parasitics -placement
      break
    }
    puts [format "partition clock: u_pair%d/%s, %d delay buffers, %+.1f ps slow, %+.1f ps fast from the top's mean" \
      $k $clock $added {*}$gaps]
  }
}

# ----------------------------------------------------------------------------
# Buffer macros onto the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer of the ungated clk_core register
# tree, so that the macro is clocked one leaf stage below that net, as the
# registers are. The read clock's buffer is a BUFx12, which puts rclk at
# the registers' arrival. One BUFx4 on both pins had clocked the read port
# some 70 ps after the read pointer and enable registers at the fast
# corner, and each of those inputs paid for it in hold on top of the
# macro's 50 ps hold time. The write clock keeps that late arrival, which
# the write data from the response crossbar, the top's longest paths, take
# as margin: a BUFx2 into the one pin gives about the delay of the BUFx4
# into both.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# The clock port behind a net, through buffers alone, or "" behind a gate
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![drives_registers $net]} continue
  if {[buffered_from $net] ne "clk_core"} continue
  lappend leaves $inst
}
if {![llength $leaves]} { error "no ungated clk_core leaf buffer found" }

set macro_buffer_masters [list [$db findMaster BUFx12_ASAP7_75t_L] [$db findMaster BUFx2_ASAP7_75t_L]]
foreach {macro pins old_net} $buffer_clocks {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }

  # Each buffer stands just clear of the macro's pin edge, in the channel.
  set box [$macro getBBox]
  set parent [[$best findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} [$macro getName] _ macro_name
  foreach pin $pins port {read write} master $macro_buffer_masters {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round(2.2 * $dbu) : [$box xMax] + round(1.2 * $dbu)}]
    set name ${macro_name}_${port}_clock_buffer
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set macro_net [odb::dbNet_create $block "${name}_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
  }
  puts [format "macro clock: %s from %s, beside leaf %s %.1f um away" [$macro getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers, which the
# tree has just set.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Issue input registers behind the mean
# ----------------------------------------------------------------------------
# An issue input counts its 550 ps from the late arrival at the reference
# register and is captured at the early arrival of its own register, so the
# derates on some 600 ps of insertion take about 60 ps of its cycle. The
# registers that capture issue inputs are clocked 20 ps after the
# registers' mean instead, well inside the window that port registers must
# keep: the clock pins on each leaf net get a buffer of their own in front,
# one at a time, while their midpoint lies short of that at the slow corner
# and a buffer brings it closer. What they launch (issue readies and
# completions, the sequencer's commands to the partitions) has the slack.
set issue_leaves {}
foreach cell [get_fanout -from [get_ports -filter "direction == input" issue_*] -endpoints_only -only_cells] {
  set name [get_full_name $cell]
  if {$name eq "" || ![string match SDFH* [get_property [get_property $cell liberty_cell] name]]} continue
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {![dict exists $issue_leaves [$net getName]] || $name ni [dict get $issue_leaves [$net getName]]} {
    dict lappend issue_leaves [$net getName] $name
  }
}

proc pins_midpoint {pins clock corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_midpoint $pin $clock $corner]}] }
  return [expr {$total / [llength $pins]}]
}

set issue_skew 20.0
set leaf_count 0
foreach {net_name registers} $issue_leaves {
  set pins [lmap register $registers { get_pins $register/CLK }]
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [[$block findInst $register] getLocation] rx ry
    set x [expr {$x + double($rx) / $dbu / [llength $registers]}]
    set y [expr {$y + double($ry) / $dbu / [llength $registers]}]
  }
  set short [expr {[mean_clock_arrival clk_core slow] + $issue_skew - [pins_midpoint $pins clk_core slow]}]
  set added 0
  while {$added < 3 && $short > 5.0} {
    set buffer_name issue_clock_delay_${leaf_count}_$added
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    estimate_parasitics -placement
    set trial [expr {[mean_clock_arrival clk_core slow] + $issue_skew - [pins_midpoint $pins clk_core slow]}]
    if {abs($trial) < abs($short)} {
      set short $trial
      incr added
      continue
    }
    remove_buffers [get_cells $buffer_name]
    estimate_parasitics -placement
    break
  }
  puts [format "issue clock: %d registers on %s, %d delay buffers, %+.1f ps after the mean" \
    [llength $registers] $net_name $added [expr {$issue_skew - $short}]]
  incr leaf_count
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a small margin, by buffers alone,
# and only at ends that miss it: left to itself the repair also keeps slack
# in hand at ends that meet the margin.
# The kit's delay cells stay barred here: the top's hold ends lie on port
# and partition paths that are long at the slow corner too, and a delay
# cell sized at the fast corner took about three times its delay there, so
# that padding of 50 ps at the fast corner cost 170 ps of setup.
#
# Repair runs at high effort from here on. The longest paths, from the far
# partitions' response outputs through arbitration on arrival to the other
# owners' stages, stayed 15 to 40 ps short at normal effort.
set_effort high
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -hold_missed_only -max_buffer_percent 40
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_top_constraints $stage_dir/check_setup.rpt
clock_balance_report $stage_dir/clock_balance.rpt
stage_reports
save_stage
