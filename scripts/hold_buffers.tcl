# ============================================================================
# hold_buffers.tcl
# Hold buffers by endpoint group, before and after repair
# ============================================================================

if {$::env(FLOW_LEVEL) eq "vxb_top"} {
  source flow/vxb_top/setup.tcl
} else {
  source flow/common/setup.tcl
}

set report_file $stage_dir/hold_buffers.rpt

# The final layout is read with its SPEF, a global-routed one with the
# estimate from its routes.
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  foreach corner $corners { read_spef -corner $corner $parasitics }
} else {
  error "hold buffers: missing $parasitics"
}

# ----------------------------------------------------------------------------
# Pin kinds
# ----------------------------------------------------------------------------
# Every start and end of a hold path is one of these, by the cell or port
# that it lies on.
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    if {[string match scan_en $name]} { return scan_enable_port }
    if {[string match scan_* $name]} { return scan_port }
    if {[string match rst_* $name]} { return reset_port }
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  switch -glob -- $master {
    vxb_lane_pair     { return [expr {[string match scan_* $port] ? "partition_scan" : "partition"}] }
    fakeregfile_32x46 { return buffer_macro }
    fakeram_256x64    { return bank }
    ICG*              { return clock_gate }
  }
  switch -- $port {
    SI      { return scan_input }
    SE      { return scan_enable }
    default { return register }
  }
}

# The interface of a port or partition pin (arith, lsu, xbar and so on),
# for the table of starts and ends
proc pin_interface {pin kind} {
  if {$kind ni {port partition}} { return $kind }
  regexp {([a-z]+)_[^/]*$} [get_full_name $pin] -> interface
  return "$kind:$interface"
}

# Groups of the report, the first rule that matches a start and end kind
proc path_group {start end} {
  if {$end in {scan_input scan_enable partition_scan} || $start in {scan_port scan_enable_port partition_scan}} {
    return scan
  }
  if {"partition" in [list $start $end]} { return partition_pins }
  if {"buffer_macro" in [list $start $end]} { return buffer_macros }
  if {"bank" in [list $start $end]} { return banks }
  if {$start in {port reset_port} || $end eq "port"} { return ports }
  return registers
}

set groups {scan partition_pins buffer_macros banks ports registers}
set hold_margin 5

# ----------------------------------------------------------------------------
# Hold paths to every endpoint
# ----------------------------------------------------------------------------
# The worst early path to each endpoint, at each corner, as {slack
# start_kind end_kind end_pin start_interface end_interface}. Ends without
# a hold check are left out.
proc hold_ends {} {
  global corners
  set ends {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set start_kind [pin_kind $start]
      set end_kind [pin_kind $end]
      dict set ends [string map {\\ {}} [get_full_name $end]] $corner \
        [list [get_property $path slack] $start_kind $end_kind $end \
          [pin_interface $start $start_kind] [pin_interface $end $end_kind]]
    }
  }
  return $ends
}

# ----------------------------------------------------------------------------
# Partition input delays seen from the top
# ----------------------------------------------------------------------------
# For each interface of the partition's inputs, the earliest data arrival
# at any copy's pins, counted from the mean arrival at that copy's
# registers: the midpoint of the early and late clock arrival at its pin
# plus the mean insertion that the partition's view session reports. Read
# on the layout's own wires before anything is taken out.
proc pin_clock_mid {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "hold buffers: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc view_insertion {corner} {
  set view_corner [dict get {slow SS fast FF} $corner]
  set report $::env(FLOW_BUILD)/vxb_lane_pair/abstract/insertion_$view_corner.rpt
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp "clk_core\\s+$view_corner\\s+mean register arrival\\s+(\\S+) ps" $text -> time]} {
    error "hold buffers: no clk_core insertion in $report"
  }
  return $time
}

set input_delays {}
set partitions [get_cells -quiet -filter "ref_name == vxb_lane_pair" *]
if {[llength $partitions]} {
  foreach corner $corners {
    set insertion [view_insertion $corner]
    foreach cell $partitions {
      set mean [expr {[pin_clock_mid [get_pins [get_full_name $cell]/clk_core] $corner] + $insertion}]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      foreach path [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 100000 \
                      -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint_clock] name] ne "clk_core"} continue
        regexp {/([a-z]+)_[^/]*$} [get_full_name [get_property $path endpoint]] -> interface
        set delay [expr {[get_property $path arrival] - $mean}]
        if {![dict exists $input_delays $interface $corner] || $delay < [dict get $input_delays $interface $corner]} {
          dict set input_delays $interface $corner $delay
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and the ends they serve
# ----------------------------------------------------------------------------
# Repair names its hold cells hold<N>. Each one's fanout is followed through
# buffers and logic to the first timing endpoints: register and clock gate
# inputs, macro and partition pins and output ports. The database escapes
# brackets in instance names and the timer does not, so both lose the
# escapes.
proc served_ends {inst} {
  set ends {}
  set seen {}
  set front [list $inst]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          set master [$load_inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            lappend ends [string map {\\ {}} "[$load_inst getName]/[[$load getMTerm] getName]"]
          } elseif {![dict exists $seen $load_inst]} {
            dict set seen $load_inst 1
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $ends]
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend hold_cells $inst }
}
if {![llength $hold_cells]} { error "hold buffers: no hold cell in $input" }

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
set final_ends [hold_ends]

# The group of a served end, and the slack that decides it: the corner
# where the end's hold is worst.
proc end_group {ends name} {
  if {![dict exists $ends $name]} { return {} }
  set worst {}
  dict for {corner record} [dict get $ends $name] {
    if {$worst eq "" || [lindex $record 0] < [lindex $worst 0]} { set worst $record }
  }
  lassign $worst slack start end pin start_interface end_interface
  return [list [path_group $start $end] $slack $start_interface $end_interface]
}

# Each cell counts once, in the group of its worst served end. A cell whose
# ends fall into more than one group is counted there and also as mixed.
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
  set served($group) {}
}
set count(unknown) 0
set area(unknown) 0.0
set mixed 0
set kinds {}
set served_by {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $hold_cells {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set best {}
  set found_groups {}
  foreach name [served_ends $inst] {
    set record [end_group $final_ends $name]
    if {$record eq ""} continue
    lappend found_groups [lindex $record 0]
    dict set served_by $name 1
    if {$best eq "" || [lindex $record 1] < [lindex $best 1]} { set best $record }
  }
  if {$best eq ""} {
    incr count(unknown)
    set area(unknown) [expr {$area(unknown) + $cell_area}]
    continue
  }
  lassign $best group slack start end
  if {[llength [lsort -unique $found_groups]] > 1} { incr mixed }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
  dict incr kinds "$start $end"
}

# Served ends by group
dict for {name flag} $served_by {
  lappend served([lindex [end_group $final_ends $name] 0]) $name
}

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------
# Every hold cell is taken out again and the wires are estimated from the
# placement, on both sides of the comparison, so that the two differ by the
# cells alone. The slack on the layout's own wires is given beside them.
estimate_parasitics -placement
set after_ends [hold_ends]
set names [lmap inst $hold_cells { $inst getName }]
remove_buffers {*}[get_cells $names]
estimate_parasitics -placement
set before_ends [hold_ends]

# Worst slack of a list of ends at one corner, and the count under a limit
proc worst_of {ends names corner limit} {
  set worst ""
  set under 0
  foreach name $names {
    if {![dict exists $ends $name $corner]} continue
    set slack [lindex [dict get $ends $name $corner] 0]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < $limit} { incr under }
  }
  return [list [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $under]
}

# ----------------------------------------------------------------------------
# Worst paths before repair
# ----------------------------------------------------------------------------
# The worst early path of each group at each corner, with the clock paths
# written out.
set paths_file $stage_dir/hold_paths_before.rpt
file delete -force $paths_file
foreach group $groups {
  foreach corner $corners {
    set worst ""
    dict for {name record} $before_ends {
      if {![dict exists $record $corner]} continue
      lassign [dict get $record $corner] slack start end pin
      if {[path_group $start $end] ne $group} continue
      if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $pin $slack] }
    }
    if {$worst eq ""} continue
    set channel [open $paths_file a]
    puts $channel "==== $group, $corner corner"
    close $channel
    report_checks -path_delay min -corner $corner -to [lindex $worst 0] \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $paths_file
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report_file w]
puts $channel "Hold cells of $level in $input"
puts $channel [format "%d hold cells, %.1f um2; %d serve ends of more than one group" \
  [llength $hold_cells] [expr {[tcl::mathop::+ {*}[lmap group [concat $groups unknown] { set area($group) }]]}] $mixed]
puts $channel ""
puts $channel "Cells by group, with the ends they serve: those under 0 and under the flow's margin"
puts $channel "of $hold_margin ps before repair, and their worst hold slack (ps) at the slow and fast corner"
puts $channel "before and after repair on placement estimates, and on the layout's own wires ($parasitics)."
puts $channel [format "%-15s %6s %9s %6s %6s %6s %8s %8s %8s %8s %8s %8s" \
  group cells area_um2 ends miss narrow pre_ss pre_ff post_ss post_ff wire_ss wire_ff]
foreach group $groups {
  set names $served($group)
  lassign [worst_of $before_ends $names slow 0] pre_ss
  lassign [worst_of $before_ends $names fast 0] pre_ff
  lassign [worst_of $after_ends $names slow 0] post_ss
  lassign [worst_of $after_ends $names fast 0] post_ff
  lassign [worst_of $final_ends $names slow 0] wire_ss
  lassign [worst_of $final_ends $names fast 0] wire_ff
  set missed 0
  set narrow 0
  foreach name $names {
    set worst [tcl::mathfunc::min {*}[lmap corner $corners {
      expr {[dict exists $before_ends $name $corner] ? [lindex [dict get $before_ends $name $corner] 0] : 1e9}
    }]]
    if {$worst < 0} { incr missed }
    if {$worst < $hold_margin} { incr narrow }
  }
  puts $channel [format "%-15s %6d %9.1f %6d %6d %6d %8s %8s %8s %8s %8s %8s" $group $count($group) $area($group) \
    [llength $names] $missed $narrow $pre_ss $pre_ff $post_ss $post_ff $wire_ss $wire_ff]
}
puts $channel [format "%-15s %6d %9.1f" unknown $count(unknown) $area(unknown)]
puts $channel ""

# Worst slack of every end of a group before repair, served or not
puts $channel "All ends by group before repair: count, worst slack (ps) and ends under 0 ps at each corner."
puts $channel [format "%-15s %6s %8s %6s %8s %6s" group ends pre_ss miss_ss pre_ff miss_ff]
foreach group $groups { set all($group) {} }
dict for {name record} $before_ends {
  set group [lindex [end_group $before_ends $name] 0]
  lappend all($group) $name
}
foreach group $groups {
  lassign [worst_of $before_ends $all($group) slow 0] pre_ss miss_ss
  lassign [worst_of $before_ends $all($group) fast 0] pre_ff miss_ff
  puts $channel [format "%-15s %6d %8s %6d %8s %6d" $group [llength $all($group)] $pre_ss $miss_ss $pre_ff $miss_ff]
}
puts $channel ""

if {[dict size $input_delays]} {
  puts $channel "Partition inputs on clk_core: earliest data arrival (ps) after the mean arrival at the"
  puts $channel "copy's registers, over all four copies, on the layout's own wires."
  puts $channel [format "%-15s %8s %8s" interface slow fast]
  dict for {interface times} $input_delays {
    puts $channel [format "%-15s %8.1f %8.1f" $interface [dict get $times slow] [dict get $times fast]]
  }
  puts $channel ""
}

puts $channel "Cells by the start and end of their worst served path after repair."
puts $channel [format "%-18s %-18s %6s" start end cells]
foreach {pair cells} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $channel [format "%-18s %-18s %6d" {*}$pair $cells]
}
close $channel
puts [exec cat $report_file]
