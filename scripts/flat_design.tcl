# ============================================================================
# flat_design.tcl
# Both levels' routed netlists linked and annotated
# ============================================================================

set mode    $::env(FLAT_MODE)
set out_dir $::env(FLAT_DIR)
set top_dir $::env(FLAT_TOP)
set pair_dir $::env(FLAT_PAIR)
set pairs   {u_pair0 u_pair1 u_pair2 u_pair3}
set corners {slow fast}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A missing netlist, SPEF or constraint file stops the run before anything
# is timed.
set inputs [list $top_dir/vxb_top.v $top_dir/vxb_top.spef \
  $pair_dir/vxb_lane_pair.v $pair_dir/vxb_lane_pair.spef constraints/vxb_top.$mode.sdc]
foreach file $inputs {
  if {![file exists $file]} { error "flat timing: missing $file" }
}

foreach lef $::env(FLAT_LEFS) { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLAT_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_verilog $pair_dir/vxb_lane_pair.v
read_verilog $top_dir/vxb_top.v

# Kept as a hierarchy, so that each partition copy can take its SPEF by
# instance path.
link_design -hier vxb_top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The top's constraints of the mode, behind the built trees of both levels.
# Each partition copy takes the partition's SPEF under its instance path.
set ::clock_tree_built 1
read_sdc constraints/vxb_top.$mode.sdc
set_propagated_clock [all_clocks]

# The SPEF writer leaves a bracket inside a name unescaped (the scan
# chains' scan_out[0]_net), which the reader then takes for a bus bit and
# drops under an instance path. The partition's SPEF is read from a copy in
# which such names are escaped.
set channel [open $pair_dir/vxb_lane_pair.spef]
set parasitics [read $channel]
close $channel
regsub -all -line {^(\*\d+ [^ \[]+)\[(\d+)\]([^ \[\]]+)$} $parasitics {\1\\[\2\\]\3} parasitics
set pair_spef $out_dir/vxb_lane_pair_escaped.spef
set channel [open $pair_spef w]
puts -nonewline $channel $parasitics
close $channel
unset parasitics

foreach corner $corners {
  read_spef -corner $corner $top_dir/vxb_top.spef
  foreach pair $pairs {
    read_spef -corner $corner -path $pair $pair_spef
  }
}

# Every net with a load must carry parasitics, or the figures below rest
# on wires that were never read. Outputs that drive nothing (unused macro
# read data, adders' spare carries) have no net to annotate.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$mode.rpt
set channel [open $out_dir/annotation_$mode.rpt]
set annotation [split [read $channel] \n]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  error "flat timing: no annotation count in $out_dir/annotation_$mode.rpt"
}
set unannotated {}
set unloaded 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "flat timing: unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} { lappend unannotated $name } else { incr unloaded }
}
if {$unloaded + [llength $unannotated] != $listed} {
  error "flat timing: read [expr {$unloaded + [llength $unannotated]}] of $listed unannotated drivers"
}
if {[llength $unannotated]} {
  error "flat timing: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
