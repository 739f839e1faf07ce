# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# While the SDC is read, every object query must match, pattern by pattern,
# unless it says -quiet. The timer itself only warns on an empty match.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [unchecked_$command {*}$args]
  if {"-quiet" in $options} { return $result }
  if {![llength $patterns] && ![llength $result]} {
    error "$command $args matches nothing"
  }
  foreach pattern $patterns {
    if {![llength [unchecked_$command {*}$options $pattern]]} {
      error "$command $options $pattern matches nothing"
    }
  }
  return $result
}

proc read_constraints {sdc} {
  global strict_queries
  foreach command $strict_queries {
    rename ::$command ::unchecked_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $strict_queries {
    interp alias {} ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} { error "constraints $sdc: $message" }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup only warns, so its report must come out empty, but for the
# asynchronous inputs, which carry a bound and no input delay. The timer's
# own warnings land in the same report when the check is the first timing
# step of the session, as at the floorplan. Each is a fault unless the
# caller names its code and every instance pin that it lists, with a reason
# there.
proc accepted_warning {code text accepted_warnings} {
  set pins {}
  foreach word [split $text] {
    set word [string trimright $word ",."]
    if {[string first / $word] > 0} { lappend pins $word }
  }
  if {![llength $pins]} { return 0 }
  foreach pin $pins {
    set matched 0
    foreach {accepted_code pattern} $accepted_warnings {
      if {$code eq $accepted_code && [string match $pattern $pin]} { set matched 1 }
    }
    if {!$matched} { return 0 }
  }
  return 1
}

proc check_constraints {report asynchronous_inputs {accepted_warnings {}}} {
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set section ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\[WARNING (\S+)\] (.*)} $line -> code text]} {
      if {![accepted_warning $code $text $accepted_warnings]} { lappend faults "$code: $text" }
      continue
    }
    if {[regexp {^Warning: (.*)} $line -> section]} continue
    set item [string trim $line]
    if {[string match "*input ports missing set_input_delay*" $section] && $item in $asynchronous_inputs} continue
    lappend faults "$section: $item"
  }
  if {[llength $faults]} {
    error "check_setup is not clean, see $report:\n[join [lrange $faults 0 20] \n]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed, inside the core, on the row and site grid, and
# overlaps no other macro.
proc check_macros {site_width row_height} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set grid_x [expr {round($site_width * $dbu)}]
  set grid_y [expr {round($row_height * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {($llx - [$core xMin]) % $grid_x || ($lly - [$core yMin]) % $grid_y} {
      lappend faults "$name at ([expr {$llx / double($dbu)}], [expr {$lly / double($dbu)}]) is off the site grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $llx $lly $urx $ury]
  }
  if {![llength $boxes]} { lappend faults "the design holds no macro" }
  if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
  return [expr {[llength $boxes] / 2}]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on the grid's net of its kind, and
# each net forms one grid that reaches every pin.
proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend faults "$pin is unconnected"
      } elseif {[$net getName] ne [expr {$kind eq "POWER" ? $power : $ground}]} {
        lappend faults "$pin is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "unconnected supply pins: [llength $faults], first:\n[join [lrange $faults 0 20] \n]"
  }
  foreach net [list $power $ground] {
    check_power_grid -net $net
  }
}
