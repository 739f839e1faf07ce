# ============================================================================
# floorplan.tcl
# Strip outline, partitions, buffer macros, pins and scan flops
# ============================================================================

source flow/vxb_top/setup.tcl

# All lengths in nm, the database unit. Sites are 54 nm and rows 270 nm; M5
# tracks lie at 12 nm plus a multiple of 48 nm, M4 tracks likewise in y.
set site_width  54
set row_height  270
set track_pitch 48
set track_start 12

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set pair_master [$db findMaster vxb_lane_pair]
set pair_width  [$pair_master getWidth]
set pair_height [$pair_master getHeight]

set buffer_master [$db findMaster fakeregfile_32x46]
set buffer_width  [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

# Rows stop one halo short of every macro, which keeps the macro pins clear
# for access and leaves room for hold buffers at them. Channels between
# neighbours hold no rows, as their pieces would be under the 14 um that a
# row needs for its own taps.
set halo    1080
set channel 5000

# The south band holds the arith_ port buffers in the 11 rows that the halo
# leaves free.
set south_band [expr {15 * $row_height}]

# The corridor carries every wire that passes the cut beside the center
# (both partitions of a side, the issue_ and ring wires and the test and
# clock ports bound for the far side) on M4 and M6, 36.5 tracks per um. The
# 971 wires of that cut fill 38 um at 70% use, but global route at the
# platform's 25% derating then overflowed by 88 tracks at the center's
# corners, where the wires turn down onto M5 and M7 and the cut count does
# not see them. The corridor is therefore the 45 um of the plan, which puts
# the cut at about 59% of its tracks and leaves the rest to the turns.
set tracks_per_um [expr {1000.0 / 48 + 1000.0 / 64}]
set cut_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set other 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name in {u_pair0 u_pair1}} {
      set west 1
    } else {
      set other 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {![regexp {^(arith|lsu)_} [$bterm getName]]} { set west 1 }
  }
  if {$west && $other} { incr cut_wires }
}
set corridor_rows [expr {int(ceil(45000.0 / $row_height))}]
set corridor [expr {$corridor_rows * $row_height}]
set cut_use [expr {$cut_wires / ($tracks_per_um * 1e-3 * $corridor)}]

# The generation bits of the overlapped gathers took the cut from 971 to 993
# wires (60.4%), which global routing still took with no edge over its
# tracks. The die outline is frozen, so the stop sits just above that.
if {$cut_use > 0.61} {
  error [format "the corridor cut needs %.0f%% of its tracks" [expr {100 * $cut_use}]]
}

# The center holds the top's cells, counted at their scan size, and the
# buffer macros at the partitions' 52% utilization, over the partitions'
# height and the south band.
set cell_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_32x46"} {
    set buffer_area [expr {$buffer_area + 1e-6 * [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + 1e-6 * [$master getWidth] * [$master getHeight]}]
}
set center_height [expr {$south_band + $pair_height}]

# The outline was frozen with the RTL, when this area gave a center of
# 91.152 um. Later RTL changes keep it, so the die stays 635.256 um wide, and
# the center's utilization moves instead.
set center_width 91152
puts [format "floorplan: center at 52%% would be %.3f um wide, frozen at %.3f um (%.1f%%)" \
  [expr {($cell_area + $buffer_area) / 0.52 / (1e-3 * $center_height)}] [expr {1e-3 * $center_width}] \
  [expr {100.0 * ($cell_area + $buffer_area) / (1e-3 * $center_width) / (1e-3 * $center_height)}]]

# ----------------------------------------------------------------------------
# Partition columns
# ----------------------------------------------------------------------------
# From west to east: u_pair0, u_pair1, the center, u_pair2 and u_pair3, the
# last two mirrored so that every partition's crossbar pins face the center.
# A partition sits on the site grid, and where its M5 pins then land on the
# top's M5 tracks; mirrored copies need the opposite offset.
proc m5_pin_offset {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no pin on M5"
}

proc on_track_site {x residue} {
  global site_width track_pitch
  set x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
  for {set step 0} {$step < $track_pitch} {incr step} {
    if {(($x - $residue) % $track_pitch + $track_pitch) % $track_pitch == 0} { return $x }
    incr x $site_width
  }
  error "no site at $x puts the partition pins on track"
}

set pin_x [m5_pin_offset $pair_master]

set pair_orient(0) R0
set pair_orient(1) R0
set pair_orient(2) MY
set pair_orient(3) MY

set x 0
foreach k {0 1 2 3} {
  if {$pair_orient($k) eq "R0"} {
    set residue [expr {$track_start - $pin_x}]
  } else {
    set residue [expr {$track_start + $pin_x - $pair_width}]
  }
  set pair_x($k) [on_track_site $x $residue]
  set x [expr {$pair_x($k) + $pair_width + $channel}]
  if {$k == 1} {
    set center_x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
    set x [expr {$center_x + $center_width + $channel}]
  }
}

set die_width  [expr {$pair_x(3) + $pair_width}]
set die_height [expr {$south_band + $pair_height + $corridor}]

puts [format "floorplan: %d wires at the corridor cut, corridor %d rows (%.2f um), %.1f%% of its tracks" \
  $cut_wires $corridor_rows [expr {1e-3 * $corridor}] [expr {100 * $cut_use}]]
puts [format "floorplan: cells %.1f um2 (scan size), buffer macros %.1f um2, center %.3f x %.3f um" \
  $cell_area $buffer_area [expr {1e-3 * $center_width}] [expr {1e-3 * $center_height}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f : 1" [expr {1e-3 * $die_width}] \
  [expr {1e-3 * $die_height}] [expr {double($die_width) / $die_height}]]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
set die_um [list 0 0 [expr {1e-3 * $die_width}] [expr {1e-3 * $die_height}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_um -core_area $die_um
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
foreach k {0 1 2 3} {
  place_macro -macro_name u_pair$k -orientation $pair_orient($k) -exact \
    -location [list [expr {1e-3 * $pair_x($k)}] [expr {1e-3 * $south_band}]]
  [$block findInst u_pair$k] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Response buffer macros
# ----------------------------------------------------------------------------
# Each destination lane's two macros face each other across a channel that
# holds its byte mask logic and word register; the channel keeps rows of
# 14 um and more between the halos, so that they get taps. Lanes 0 to 3,
# whose words go to the western partitions, hang in a column on the west
# half of the center, and lanes 4 to 7 on the east half, from the corridor
# down. The two columns stand back to back in the middle. Macros stack at
# 2.16 um steps, which keep their M4 pins on track and their edges on rows.
proc site_above {x} { global site_width; expr {int(ceil(double($x) / $site_width)) * $site_width} }
proc site_below {x} { global site_width; expr {int(floor(double($x) / $site_width)) * $site_width} }

set center_end [site_below [expr {$center_x + $center_width}]]
set column_width [expr {($center_end - $center_x) / 2}]
set buffer_channel [expr {$column_width - 2 * $buffer_width}]
if {$buffer_channel < 14000 + 2 * $halo + 2 * $site_width} {
  error "buffer channels of [expr {1e-3 * $buffer_channel}] um leave rows under 14 um"
}
set buffer_step [expr {int(ceil(double($buffer_height) / 2160)) * 2160}]
set column_top [expr {(($south_band + $pair_height) / 2160) * 2160}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  if {![regexp {g_buffer\\?\[(\d)\\?\]\.u_buffer\.u_(low|high)_ram} [$inst getName] -> lane half]} {
    error "buffer macro [$inst getName] names no lane"
  }
  set column [expr {$lane / 4}]
  set slot [expr {$lane % 4}]
  set column_x [expr {$center_x + $column * $column_width}]
  if {$half eq "low"} {
    set x [site_above $column_x]
    set orientation MY
  } else {
    set x [site_below [expr {$column_x + $column_width - $buffer_width}]]
    set orientation R0
  }
  set y [expr {$column_top - ($slot + 1) * $buffer_step}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {1e-3 * $x}] [expr {1e-3 * $y}]]
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: buffer channels %.2f um" [expr {1e-3 * $buffer_channel}]]

set macro_count [check_macros 0.054 0.270]
puts "floorplan: $macro_count macros placed"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Taps stand 25 um apart, within the kit's 30 um. Row pieces under 14 um get
# no tap and are dropped, which clears the channels.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x [expr {1e-3 * $halo}] -halo_width_y [expr {1e-3 * $halo}] \
  -row_min_width 14

# ----------------------------------------------------------------------------
# Pins over the partitions
# ----------------------------------------------------------------------------
# Each arith_ and lsu_ port lies on the die edge straight across from the
# partition pin that it feeds, on the same M5 track, so the lane order of
# every partition and its mirroring carry over to the top's edges.
proc partition_pin_x {iterm} {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M5"} continue
      set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {[$inst getOrient] eq "MY"} {
        return [expr {[$box xMax] - $local}]
      }
      return [expr {[$box xMin] + $local}]
    }
  }
  error "[$inst getName]/[[$iterm getMTerm] getName] has no M5 shape"
}

set edge_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match arith_* $name]} {
    set y 0
  } elseif {[string match lsu_* $name]} {
    set y $die_height
  } else {
    continue
  }
  set partition_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vxb_lane_pair"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} { error "$name reaches no partition pin" }
  set x [partition_pin_x $partition_pin]
  place_pin -pin_name $name -layer M5 -location [list [expr {1e-3 * $x}] [expr {1e-3 * $y}]] \
    -force_to_die_boundary
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 != $x} {
    error "$name landed off its partition pin's track at [expr {1e-3 * $x}] um"
  }
  incr edge_pins
}
puts "floorplan: $edge_pins arith_ and lsu_ pins across from their partition pins"

# ----------------------------------------------------------------------------
# West edge pins
# ----------------------------------------------------------------------------
# The scalar core, the ring, clocks, resets and test enter the corridor at
# the west edge, each interface kept together.
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

set corridor_low [expr {1e-3 * ($south_band + $pair_height + $halo)}]
set corridor_high [expr {1e-3 * $die_height - 0.5}]
set_io_pin_constraint -pin_names [port_names {issue_* ring_* clk_* rst_* scan_* test_mode}] \
  -region [format "left:%.3f-%.3f" $corridor_low $corridor_high]
set_io_pin_constraint -group -pin_names [port_names issue_*]
set_io_pin_constraint -group -pin_names [port_names ring_in_*]
set_io_pin_constraint -group -pin_names [port_names ring_out_*]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
write_pin_placement $stage_dir/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source scripts/scan_swap.tcl

check_top_constraints $stage_dir/check_setup.rpt
save_stage
