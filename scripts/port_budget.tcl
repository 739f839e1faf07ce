# ============================================================================
# port_budget.tcl
# Top's share of the cycle at every partition pin
# ============================================================================

set corner  $::env(BUDGET_CORNER)
set out_dir $::env(BUDGET_DIR)
set top_db  $::env(BUDGET_TOP_DB)
set top_spef $::env(BUDGET_TOP_SPEF)
# The top's functional constraints of the grade, the 1.0 GHz ones unless named
set sdc     [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/vxb_top.func.sdc"}]
set pairs   {u_pair0 u_pair1 u_pair2 u_pair3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list $top_db $top_spef $sdc $::env(BUDGET_INSERTION)]
foreach file [concat $inputs $::env(BUDGET_LIBS)] {
  if {![file exists $file]} { error "port budget: missing $file" }
}

read_db $top_db
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The top's functional constraints behind its built tree, on the wires
# extracted from the final layout. The SPEF is read after the SDC so that
# the port loads are timed with it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# ----------------------------------------------------------------------------
# Partition clock reference
# ----------------------------------------------------------------------------
# The partition's port delays count from the mean arrival at its own
# registers. Here that is the mean of the early and late arrival at the
# instance's clock pin plus the mean insertion that the partition's view
# session reported for this corner.
set channel [open $::env(BUDGET_INSERTION)]
set insertion_text [read $channel]
close $channel
set view_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
foreach clock {clk_core clk_ring} {
  if {![regexp "$clock\\s+$view_corner\\s+mean register arrival\\s+(\\S+) ps" $insertion_text -> time]} {
    error "port budget: no $clock insertion at $view_corner in $::env(BUDGET_INSERTION)"
  }
  set insertion($clock) $time
}

foreach pair $pairs {
  foreach clock {clk_core clk_ring} {
    set pin [get_pins $pair/$clock]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set reference($pair,$clock) [expr {($early + $late) / 2.0 + $insertion($clock)}]
  }
}

# ----------------------------------------------------------------------------
# Pins by group
# ----------------------------------------------------------------------------
# Every functional pin of a partition, grouped by name up to its last field
# (xbar_req_out_valid and xbar_req_out_payload fall in xbar_req_out). Clock,
# reset, test, scan and the tied pair number carry no budget of this kind.
proc pin_group {name} {
  if {[regexp {^(xbar_[a-z]+_(in|out))_} $name -> group]} { return $group }
  if {[regexp {^([a-z]+)_} $name -> group]} { return $group }
  return $name
}
set skipped {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in* scan_out* pair_id*}

# Worst path through the pin on one edge, launched and captured by one
# clock, or "" where no such path exists.
proc worst_path {pin edge side} {
  set paths [find_timing_paths -${edge}_through $pin -path_delay $side -group_path_count 4 -sort_by_slack]
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq ""} continue
    if {[get_full_name $launch] ne [get_full_name $capture]} continue
    return $path
  }
  return ""
}

proc point_arrival {path pin} {
  set name [get_full_name $pin]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  error "port budget: $name is not on its own path"
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# Times are relative to the partition's reference edge and leave out the
# clock uncertainty, which both levels' checks add once.
#   setup, output: period - (required at the pin - reference) - uncertainty
#   setup, input:  arrival at the pin - reference
#   hold, output:  reference - (required at the pin - uncertainty)
#   hold, input:   arrival at the pin - reference
# The partition's own share is the rest of the same path, also without
# the uncertainty: its arrival at an output pin, and what it needs of the
# period behind an input pin.
set side [expr {$corner eq "slow" ? "max" : "min"}]

# The uncertainties of both levels' constraints
set setup_uncertainty 30.0
set hold_uncertainty  8.0

set report [open $out_dir/pins_$corner.tsv w]
puts $report [join {corner side instance pin group direction clock period reference arrival required \
  top_ps pair_ps far_end far_kind stages logic} \t]
set measured 0
foreach pair $pairs {
  foreach pin [get_pins $pair/*] {
    set name [get_property $pin name]
    set skip 0
    foreach pattern $skipped { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]

    set worst ""
    foreach edge {rise fall} {
      set path [worst_path $pin $edge $side]
      if {$path eq ""} continue
      set clock [get_full_name [get_property $path endpoint_clock]]
      set period [get_property [get_property $path endpoint_clock] period]
      set arrival [point_arrival $path $pin]
      set required [expr {[get_property $path required] - [get_property $path arrival] + $arrival}]
      set ref $reference($pair,$clock)
      if {$side eq "max"} {
        if {$direction eq "out"} {
          set top [expr {$period - ($required - $ref) - $setup_uncertainty}]
          set own [expr {$arrival - $ref}]
        } else {
          set top [expr {$arrival - $ref}]
          set own [expr {$period - ($required - $ref) - $setup_uncertainty}]
        }
        set worse [expr {$worst eq "" || $top > [lindex $worst 0]}]
      } else {
        if {$direction eq "out"} {
          set top [expr {$ref - ($required - $hold_uncertainty)}]
          set own [expr {$arrival - $ref}]
        } else {
          set top [expr {$arrival - $ref}]
          set own [expr {$required - $ref - $hold_uncertainty}]
        }
        set worse [expr {$worst eq "" || $top < [lindex $worst 0]}]
      }
      if {!$worse} continue

      # The top's end of the path, and the cells between it and the pin. A
      # port reached through buffers alone passes straight to the die edge.
      set far [expr {$direction eq "out" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set far_name [get_full_name $far]
      set far_cell [file dirname $far_name]
      if {$far_cell eq "."} {
        set far_kind port
      } elseif {[string match u_pair* $far_name]} {
        set far_kind partition
      } else {
        set far_kind register
      }
      set names [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
      set at [lsearch -exact $names [get_full_name $pin]]
      set between [expr {$direction eq "out" ? [lrange $names $at+1 end] : [lrange $names 0 $at-1]}]
      set cells [lsort -unique [lmap point_name $between { file dirname $point_name }]]
      set stages 0
      set logic 0
      foreach cell $cells {
        if {$cell eq "." || $cell eq $far_cell || [regexp {^u_pair\d+$} $cell]} continue
        incr stages
        set master [get_property [get_cells $cell] ref_name]
        if {![regexp {^(BUF|INV|HB)} $master]} { incr logic }
      }
      set worst [list $top $own $clock $period $ref $arrival $required $far_name $far_kind $stages $logic]
    }
    if {$worst eq ""} {
      puts $report [join [list $corner $side $pair $name [pin_group $name] $direction - - - - - - - - none 0 0] \t]
      continue
    }
    lassign $worst top own clock period ref arrival required far_name far_kind stages logic
    puts $report [join [list $corner $side $pair $name [pin_group $name] $direction $clock \
      [format %.1f $period] [format %.1f $ref] [format %.1f $arrival] [format %.1f $required] \
      [format %.1f $top] [format %.1f $own] $far_name $far_kind $stages $logic] \t]
    incr measured
  }
}
close $report
puts "port budget: $measured pins measured at $corner"
