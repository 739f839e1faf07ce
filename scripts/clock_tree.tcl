# ============================================================================
# clock_tree.tcl
# The top's clk_core tree measured on the flat design
# ============================================================================

source scripts/flat_design.tcl

set clock clk_core
set top_def $top_dir/vxb_top.def
set table $out_dir/clock_tree_$mode.tsv
set report $out_dir/clock_tree_$mode.rpt

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# From the clock port through the top's buffers and clock gates, down to
# the top's registers, the buffer macros' clock pins and the partitions'
# clock pins, where the walk stops. Each node keeps its kind, its level
# (the buffers and gates above it, itself included) and its parent.
set nodes [dict create $clock [dict create kind port level 0 parent ""]]
set drivers [list [get_ports $clock]]
while {[llength $drivers]} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  set parent [get_full_name $driver]
  if {[dict exists $nodes $parent]} {
    set level [dict get $nodes $parent level]
  } else {
    set level [dict get $nodes [get_full_name [get_property $driver instance]] level]
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      dict set nodes $name [dict create kind partition level $level parent $parent]
      continue
    }
    set instance [get_property $pin instance]
    set master [get_property $instance ref_name]
    set cell [get_full_name $instance]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
      dict set nodes $cell [dict create kind $kind level [expr {$level + 1}] parent $parent master $master]
      lappend drivers [get_pins -of_objects $instance -filter "direction == output"]
    } elseif {$master eq "fakeregfile_32x46"} {
      set kind [expr {[string match */rclk $name] ? "macro_read" : "macro_write"}]
      dict set nodes $name [dict create kind $kind level $level parent $parent]
    } else {
      dict set nodes $name [dict create kind register level $level parent $parent]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising edge at each node, at SS and FF: at
# a buffer's or gate's output, at a sink's clock pin.
proc edge_arrival {pin corner} {
  global clock
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "clock tree: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

dict for {name node} $nodes {
  set kind [dict get $node kind]
  if {$kind eq "port"} {
    set pin [get_ports $name]
  } elseif {$kind in {buffer gate}} {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  } else {
    set pin [get_pins $name]
  }
  foreach corner {slow fast} {
    dict set nodes $name $corner [edge_arrival $pin $corner]
  }
}

# Places of the top's tree cells and partitions, in um, from the DEF
set names {}
dict for {name node} $nodes {
  if {[dict get $node kind] in {buffer gate}} { lappend names "- $name " }
}
foreach pair $pairs { lappend names "- $pair " }
set pattern_file $out_dir/clock_tree_cells.txt
set channel [open $pattern_file w]
puts $channel [join $names \n]
close $channel
set places [dict create]
foreach line [split [exec grep -F -f $pattern_file $top_def] \n] {
  if {[regexp {^\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
    dict set places $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
file delete $pattern_file
foreach pair $pairs {
  if {![dict exists $places $pair]} { error "clock tree: $pair has no place in $top_def" }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc place_of {name} {
  global places
  if {[dict exists $places $name]} { return [dict get $places $name] }
  if {[regexp {^(u_pair\d)/} $name -> pair]} { return [dict get $places $pair] }
  return {- -}
}

set channel [open $table w]
puts $channel [join {node kind level parent x y ss_early ss_late ff_early ff_late} \t]
dict for {name node} $nodes {
  lassign [place_of $name] x y
  puts $channel [join [list $name [dict get $node kind] [dict get $node level] [dict get $node parent] $x $y \
    {*}[dict get $node slow] {*}[dict get $node fast]] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc midpoint {arrival} { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }

set out [open $report w]
puts $out "Top clk_core tree, $mode, flat design: arrivals in ps, early:late, midpoint = (early + late) / 2\n"

# Sinks by group
puts $out [format "%-12s %5s %7s %9s %9s %9s %9s %9s" Sinks Count Levels "SS early" "SS late" "SS mid" \
  "FF early" "FF mid"]
foreach kind {register macro_read macro_write partition} {
  set group [dict filter $nodes script {name node} { expr {[dict get $node kind] eq $kind} }]
  if {![dict size $group]} { error "clock tree: no $kind sink" }
  set levels {}
  set columns {}
  dict for {name node} $group {
    lappend levels [dict get $node level]
    lappend columns [list [lindex [dict get $node slow] 0] [lindex [dict get $node slow] 1] \
      [midpoint [dict get $node slow]] [lindex [dict get $node fast] 0] [midpoint [dict get $node fast]]]
  }
  set means {}
  foreach column {0 1 2 3 4} { lappend means [mean [lmap row $columns { lindex $row $column }]] }
  set spread "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
  puts $out [format "%-12s %5d %7s %9.1f %9.1f %9.1f %9.1f %9.1f" $kind [dict size $group] $spread {*}$means]
}

# Partition pins and the registers behind them
puts $out "\nPartition clock pins, with the mean arrival at each partition's registers in this design"
puts $out [format "%-10s %6s %9s %9s %9s %9s %7s %9s %9s" Pin Level "SS mid" "FF mid" "Regs SS" "Regs FF" Buffers \
  "Buf SS" "Buf FF"]

# Flip-flops alone, as the partition's view counts its mean insertion
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
  if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} { lappend register_pins $pin }
}
foreach pair $pairs {
  set name $pair/$clock
  set node [dict get $nodes $name]
  set inside {}
  foreach pin $register_pins {
    if {[string match $pair/* [get_full_name $pin]]} { lappend inside $pin }
  }
  set slow_mean [mean [lmap pin $inside { midpoint [edge_arrival $pin slow] }]]
  set fast_mean [mean [lmap pin $inside { midpoint [edge_arrival $pin fast] }]]

  # Delay buffers in front of the pin, and what they add
  set count 0
  set above [dict get $node parent]
  while {[string match ${pair}_${clock}_delay* [file dirname $above]]} {
    incr count
    set above [dict get $nodes [file dirname $above] parent]
  }
  set base [dict get $nodes [expr {$above eq $clock ? $clock : [file dirname $above]}]]
  set added_slow [expr {[midpoint [dict get $node slow]] - [midpoint [dict get $base slow]]}]
  set added_fast [expr {[midpoint [dict get $node fast]] - [midpoint [dict get $base fast]]}]
  puts $out [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %7d %9.1f %9.1f" $pair [dict get $node level] \
    [midpoint [dict get $node slow]] [midpoint [dict get $node fast]] \
    [expr {$slow_mean - [midpoint [dict get $node slow]]}] [expr {$fast_mean - [midpoint [dict get $node fast]]}] \
    $count $added_slow $added_fast]
}

# Levels of buffers and gates
puts $out "\nLevels: buffers and gates, SS late stage delay (from the parent's output) and distance to the parent"
puts $out [format "%5s %6s %9s %9s %9s %9s" Level Cells "Delay" "Max" "Dist um" "Max um"]
set deepest [tcl::mathfunc::max {*}[lmap {name node} $nodes { dict get $node level }]]
for {set level 1} {$level <= $deepest} {incr level} {
  set delays {}
  set distances {}
  dict for {name node} $nodes {
    if {[dict get $node kind] ni {buffer gate} || [dict get $node level] != $level} continue
    set parent [dict get $node parent]
    set parent_node [expr {$parent eq $clock ? $clock : [file dirname $parent]}]
    lappend delays [expr {[lindex [dict get $node slow] 1] - [lindex [dict get $nodes $parent_node slow] 1]}]
    lassign [place_of $name] x y
    lassign [place_of $parent_node] parent_x parent_y
    if {$parent_x ne "-" && $x ne "-"} { lappend distances [expr {abs($x - $parent_x) + abs($y - $parent_y)}] }
  }
  if {![llength $delays]} continue
  set distance_mean [expr {[llength $distances] ? [mean $distances] : 0.0}]
  set distance_max [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
  puts $out [format "%5d %6d %9.1f %9.1f %9.1f %9.1f" $level [llength $delays] [mean $delays] \
    [tcl::mathfunc::max {*}$delays] $distance_mean $distance_max]
}

# Branches from the port to each partition pin and to the latest sink of
# the other groups
proc branch {name} {
  global nodes clock
  set chain {}
  while {$name ne ""} {
    set key [expr {[dict exists $nodes $name] ? $name : [file dirname $name]}]
    lappend chain $key
    set name [dict get $nodes $key parent]
  }
  lreverse $chain
}

set latest [dict create]
dict for {name node} $nodes {
  set kind [dict get $node kind]
  if {$kind ni {register macro_read macro_write}} continue
  if {![dict exists $latest $kind] || [lindex [dict get $node slow] 1] > [lindex [dict get $nodes [dict get $latest $kind] slow] 1]} {
    dict set latest $kind $name
  }
}
foreach name [concat [lmap pair $pairs { string cat $pair / $clock }] [dict values $latest]] {
  puts $out "\nBranch to $name"
  puts $out [format "  %-44s %-22s %8s %8s %8s %8s" Node Cell x y "SS late" "Stage"]
  set previous 0.0
  foreach key [branch $name] {
    set node [dict get $nodes $key]
    lassign [place_of $key] x y
    set late [lindex [dict get $node slow] 1]
    set master [expr {[dict exists $node master] ? [dict get $node master] : [dict get $node kind]}]
    puts $out [format "  %-44s %-22s %8s %8s %8.1f %8.1f" $key $master $x $y $late [expr {$late - $previous}]]
    set previous $late
  }
}
close $out
puts [exec cat $report]
