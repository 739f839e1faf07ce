# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock per chain
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains of each clock
# ----------------------------------------------------------------------------
# Chain numbers follow the ports scan_in[N] and scan_out[N].
set chains_of(clk_core) {0 1 2 3}
set chains_of(clk_ring) {4}


proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
array set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists chains_of($root)]} {
    error "scan flop [$inst getName] is clocked from '$root', which owns no chain"
  }
  lassign [centre $inst] x y
  lappend flops($root) [list $inst $x $y]
  if {[regexp {_sync\.stage\d} [$inst getName]]} { lappend synchronizers $inst }
}
foreach clock [array names chains_of] {
  if {![info exists flops($clock)]} { error "no scan flop on $clock" }
}
if {![llength $synchronizers]} { error "no synchronizer flop found by name" }

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A clock's flops are split into strips of equal count from west to east,
# one strip a chain. Each chain runs south through the western half of its
# strip and back north through the eastern half, in bands of four rows taken
# in alternate directions, so that both of its ends lie near the scan ports
# on the north edge.
set band [expr {round(1.08 * $dbu)}]

proc serpentine {members band direction} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    if {$direction eq "south"} { set row [expr {-$row}] }
    lappend keyed [list $row $x $member]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  set east 1
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $in_row]
    foreach item $in_row { lappend ordered [lindex $item 2] }
    set east [expr {!$east}]
  }
  return $ordered
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# No chain begins or ends on a synchronizer flop: its first stage must feed
# the second stage alone in functional mode, and a chain end would add a
# port. A synchronizer at an end trades places with the nearest other flop.
proc keep_ends_clear {chain synchronizers} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $chain] - 1}]
    set step  [expr {$end eq "first" ? 1 : -1}]
    set other $index
    while {[lsearch -exact $synchronizers [lindex $chain $other 0]] >= 0} {
      incr other $step
      if {$other < 0 || $other >= [llength $chain]} { error "a chain holds synchronizer flops alone" }
    }
    if {$other != $index} {
      set held [lindex $chain $index]
      lset chain $index [lindex $chain $other]
      lset chain $other $held
    }
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only an inverted output, so each flop holds the complement of
# the one before it. A chain of odd length gets an inverter before its scan
# output, so that every chain passes its input through uninverted.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set channel [open $scan_chain_file w]
puts $channel "# chain position flop polarity"

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Drop a port's tie to a constant and give it a net of its own.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [port_net $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
      if {!$loads} {
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
      }
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $bterm connect $net
  return $net
}

set summary {}
foreach clock [lsort [array names chains_of]] {
  set numbers $chains_of($clock)
  set by_x [lsort -integer -index 1 $flops($clock)]
  set strips [split_even $by_x [llength $numbers]]

  foreach number $numbers strip $strips {
    lassign [split_even $strip 2] west east
    set chain [concat [serpentine $west $band south] [serpentine $east $band north]]
    set chain [keep_ends_clear $chain $synchronizers]

    set in_net [[port_net "scan_in\[$number\]"] getNet]
    if {$in_net eq "NULL"} { error "scan_in\[$number\] has no net" }
    set previous $in_net
    set position 0
    foreach member $chain {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
      puts $channel [format "%d %d %s %s" $number $position [$inst getName] \
        [expr {$position % 2 ? "inverted" : "true"}]]
      incr position
    }

    set out_net [free_output_port "scan_out\[$number\]"]
    set last [lindex $chain end 0]
    if {[llength $chain] % 2} {
      set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$number"]
      lassign [centre $last] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $previous
      [$inverter findITerm Y] connect $out_net
    } else {
      # Even length: the last flop's inverted output is the chain's input
      # value, so it drives the port directly.
      foreach iterm [$out_net getITerms] { $iterm disconnect }
      set bterm [port_net "scan_out\[$number\]"]
      $bterm disconnect
      odb::dbNet_destroy $out_net
      $bterm connect $previous
    }
    lappend summary "chain $number ($clock): [llength $chain] flops[expr {[llength $chain] % 2 ? ", output inverter" : ""}]"
  }
}
close $channel

# Every scan flop is now on a chain.
set stitched 0
foreach clock [array names flops] { incr stitched [llength $flops($clock)] }
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} { error "$stitched of $scan_flops scan flops stitched" }

puts "scan stitch: [join $summary {; }]"
