# ============================================================================
# floorplan.tcl
# Outline, banks, pins, taps and scan flops
# ============================================================================

source flow/common/setup.tcl

set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Banks by lane
# ----------------------------------------------------------------------------
# Each lane's four banks are found by master and told apart by the lane and
# bank numbers in their instance names (u_lane1.u_bank2.u_ram).
set bank_master fakeram_256x64
array set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {lane\D*(\d+).*bank\D*(\d+)} [$inst getName] -> lane bank]} {
    error "bank [$inst getName] names no lane and bank"
  }
  set banks($lane,$bank) $inst
}
foreach lane {0 1} {
  foreach bank {0 1 2 3} {
    if {![info exists banks($lane,$bank)]} { error "no $bank_master for lane $lane bank $bank" }
  }
}
if {[array size banks] != 8} { error "expected 8 banks, found [array size banks]" }

set bank_master_db [$db findMaster $bank_master]
set bank_width  [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the cells, counted at their scan size, and the banks at 52%
# utilization. Its height is the strip's, which holds the south band for the
# arithmetic port registers, two bank pairs with a gap, and the north band for
# queues, index unit and destination path. The width followed from the area
# until the freeze. Sizes are multiples of 2.16 um in y and 0.432 um in x,
# which keep rows, sites and the M3 to M5 tracks in step.
set utilization 0.52
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The height is the strip's share: with the top's center and corridor, four
# partitions of this area come to a die of about 3.7:1 at 120.96 um (the
# Block Specification, section on the floorplan, derives it). The bands then
# take 15.12 um in the south and 15.24 um in the north.
set core_height 120.96
set south_band   15.12
set pair_gap      6.60

set least_channel 20.0
set least_width [expr {4 * $bank_width + 2 * $least_channel}]
set area_width  [expr {($cell_area + $macro_area) / $utilization / $core_height}]

# The outline was frozen with the RTL, when this area gave 130.896 um. Later
# RTL changes keep it, and the start utilization moves instead.
set core_width 130.896
if {$core_width < $least_width} {
  error [format "the frozen width %.3f um is below the banks' least %.3f um" $core_width $least_width]
}
puts [format "floorplan: width at 52%% would be %.3f um, frozen at %.3f um" $area_width $core_width]

puts [format "floorplan: cells %.1f um2 (scan size), banks %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The partition has no ring, and its neighbours abut across the top's
# channels. The rows stop one row short of the north and south edges,
# because the supply rails straddle the rows' outer edges: with rows up to
# the edge, rails, vias and the abstract's obstructions stood 23 nm outside
# the die. Rows keep their pitch from the die's origin.
set edge_row 0.270
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 $edge_row $core_width [expr {$core_height - $edge_row}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Lane 0 is to the west. In each lane the banks of a pair face each other
# across the grant channel. The even bank is mirrored (pins east), the odd one
# not (pins west). Banks 0 and 1 form the north pair, 2 and 3 the south pair.
# The north pair is also flipped upside down, so that the control pins of all
# four banks (address, enables and clock, at the top of an upright bank) meet
# at the gap between the pairs, where the grant logic sits. The outer banks
# lie flush with the core edges. The two lanes' inner banks back onto each
# other at the middle, 1.08 um apart: abutted, their M4 supply bars broke
# the M4 spacing rule against each other.
#
# An upright bank has its pins on M4 tracks at y = 0 mod 2.16 um, a flipped
# one at y = 1.08 mod 2.16 um.
proc on_sites {x} { expr {0.054 * floor($x / 0.054 + 1e-6)} }

set middle_gap 1.08
set channel_width [expr {($core_width - 4 * $bank_width - $middle_gap) / 2}]
set south_y $south_band
set north_y [expr {$south_band + $bank_height + $pair_gap}]
proc on_step {y step} { expr {abs($y / $step - round($y / $step)) < 1e-6} }
if {![on_step [expr {$north_y - 1.08}] 2.16] || ![on_step $south_y 2.16]} {
  error "banks at y = $south_y and $north_y miss the M4 tracks"
}

foreach lane {0 1} {
  set lane_x [expr {$lane * $core_width / 2}]
  set west_x [on_sites [expr {$lane_x + $lane * $middle_gap / 2}]]
  set east_x [on_sites [expr {$lane_x + $core_width / 2 - $bank_width - (1 - $lane) * $middle_gap / 2}]]
  foreach {bank x y orientation} [list \
      0 $west_x $north_y R180  1 $east_x $north_y MX \
      2 $west_x $south_y MY  3 $east_x $south_y R0] {
    place_macro -macro_name [$banks($lane,$bank) getName] -location [list $x $y] \
      -orientation $orientation -exact
    $banks($lane,$bank) setPlacementStatus FIRM
  }
}

set bank_count [check_macros $site_width $row_height]
puts [format "floorplan: %d banks placed, grant channels %.3f um wide" $bank_count $channel_width]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop 1.08 um short of every bank (20 sites, 4 rows), which keeps the
# M4 pins clear for access and leaves room for hold buffers at them. Taps
# stand 25 um apart, within the kit's 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 1.08 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Packed per-lane ports carry lane 0 in their low half.
proc lane_bits {lane patterns} {
  set bits {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      set width [llength [get_ports "$bus\[*\]"]]
      if {$index / ($width / 2) == $lane} { lappend bits $name }
    } else {
      error "port $name is not a per-lane bus"
    }
  }
  return $bits
}

proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

# Arithmetic ports on the south edge under their own lane, above which the
# south band holds their registers. On the north edge, from the east end:
# crossbar, sequencer, ring and pair number (toward the center for the two
# copies placed as drawn, and alike for the mirrored ones), the load-store
# ports of lane 1 and, past the clocks, resets and test ports, those of lane
# 0. Each north region is sized for its pins on every second M5 track, with
# 10% to spare.
set middle [expr {$core_width / 2}]
foreach lane {0 1} {
  set_io_pin_constraint -pin_names [lane_bits $lane arith_*] \
    -region [format "bottom:%.3f-%.3f" [expr {$lane * $middle + 0.5}] [expr {($lane + 1) * $middle - 0.5}]]
}

# No pin may stand on or beside an M5 strap pair, where the router found
# shorts and end-of-line faults against the straps and their via stacks at
# the die edge. A region's length is counted without these stretches.
source flow/vxb_lane_pair/straps.tcl
set strap_clearance 0.20
set strap_exclusions {}
set excluded {}
set excluded_width [expr {2 * $m5_strap_width + $m5_strap_spacing + 2 * $strap_clearance}]
for {set x $m5_strap_offset} {$x < $core_width} {set x [expr {$x + $m5_strap_pitch}]} {
  set from [expr {max(0.0, $x - $strap_clearance)}]
  set to   [expr {min($core_width, $x + $excluded_width - $strap_clearance)}]
  lappend excluded [list $from $to]
  foreach edge {top bottom} {
    lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge $from $to]
  }
}

proc free_length {start end} {
  global excluded
  set length [expr {$end - $start}]
  foreach stretch $excluded {
    lassign $stretch from to
    set overlap [expr {min($end, $to) - max($start, $from)}]
    if {$overlap > 0} { set length [expr {$length - $overlap}] }
  }
  return $length
}

set pin_pitch [expr {2 * 0.048 * 1.1}]
set north_groups [list \
  [port_names {xbar_* seq_* ring_* pair_id*}] \
  [lane_bits 1 lsu_*] \
  [port_names {clk_* rst_* scan_* test_mode}] \
  [lane_bits 0 lsu_*]]
set region_end [expr {$core_width - 0.3}]
foreach pins $north_groups {
  set needed [expr {max(2.0, [llength $pins] * $pin_pitch)}]
  set region_start [expr {$region_end - $needed}]
  while {[free_length $region_start $region_end] < $needed} {
    set region_start [expr {$region_start - 0.048}]
  }
  if {$pins eq [lindex $north_groups end]} { set region_start 0.3 }
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $region_start $region_end]
  set region_end [expr {$region_start - 1.0}]
}

place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* {*}$strap_exclusions
write_pin_placement $stage_dir/pins.tcl

# ----------------------------------------------------------------------------
# Room for the ECO
# ----------------------------------------------------------------------------
# A blockage in each grant channel, level with the banks' control pins,
# keeps about 50 um2 of sites free for the wait counter and grant term that
# the ECO adds there. It lies in the widest stretch between tap columns, as a
# tap under it would fail legalization, and the ECO removes it before placing.
set eco_width  9.72
set eco_height 5.40
set eco_y [expr {$south_band + $bank_height + $pair_gap / 2 - $eco_height / 2}]
foreach lane {0 1} {
  set channel_start [expr {[ord::dbu_to_microns [[$banks($lane,0) getBBox] xMax]] + 1.08}]
  set channel_end   [expr {[ord::dbu_to_microns [[$banks($lane,1) getBBox] xMin]] - 1.08}]
  set columns [list $channel_start $channel_end]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set tap_x [ord::dbu_to_microns [$box xMin]]
    set tap_y [ord::dbu_to_microns [$box yMin]]
    if {$tap_y < $eco_y - 0.27 || $tap_y > $eco_y + $eco_height} continue
    if {$tap_x < $channel_start || $tap_x > $channel_end} continue
    lappend columns $tap_x [ord::dbu_to_microns [$box xMax]]
  }
  set columns [lsort -real $columns]
  set gap_start 0
  set gap_width 0
  for {set i 0} {$i < [llength $columns] - 1} {incr i} {
    set width [expr {[lindex $columns $i+1] - [lindex $columns $i]}]
    if {$width > $gap_width} {
      set gap_width $width
      set gap_start [lindex $columns $i]
    }
  }
  if {$gap_width < $eco_width + 0.2} { error "lane $lane: no room of $eco_width um between taps in the grant channel" }
  set eco_x [on_sites [expr {$gap_start + ($gap_width - $eco_width) / 2}]]
  create_blockage -region [list $eco_x $eco_y [expr {$eco_x + $eco_width}] [expr {$eco_y + $eco_height}]]
  puts [format "floorplan: ECO room of lane %d at (%.3f, %.3f)" $lane $eco_x $eco_y]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source scripts/scan_swap.tcl

check_constraints $stage_dir/check_setup.rpt {rst_core_n rst_ring_n}
save_stage
