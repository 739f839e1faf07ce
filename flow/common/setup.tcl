# ============================================================================
# setup.tcl
# Kit views, design and constraints of one stage
# ============================================================================

set level     $::env(FLOW_LEVEL)
set stage     $::env(FLOW_STAGE)
set platform  $::env(PLATFORM_DIR)
set stage_dir $::env(FLOW_BUILD)/$level/$stage
file mkdir $stage_dir

source flow/common/checks.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The first stage starts from the synthesized netlist, every later one from
# the database of the stage before.
#
# Stages that name one corner, or none, read FLOW_LIBS alone. With several,
# each corner reads its own list, FLOW_LIBS_SLOW for slow and so on.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $corners] > 1} { define_corners {*}$corners }

proc read_libraries {} {
  global corners
  foreach corner $corners {
    set libraries [expr {[llength $corners] > 1 ? $::env(FLOW_LIBS_[string toupper $corner]) : $::env(FLOW_LIBS)}]
    foreach lib $libraries {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".v"} {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  read_verilog $input
  read_libraries
  link_design $level
} else {
  read_db $input
  read_libraries
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# Behind the clock tree the port delays count from the mean arrival at the
# registers, so the wires are estimated before the constraints are read.
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Scan flops are barred from synthesis, which maps plain flops that the
# floorplan swaps, but timing repair may size them and change their
# threshold voltage, which it cannot do to a barred cell.
unset_dont_use [get_lib_cells */SDFH*]

set clocked_stages [expr {[info exists ::env(FLOW_CLOCKED_STAGES)] ? $::env(FLOW_CLOCKED_STAGES) : ""}]
set ::clock_tree_built [expr {$stage in $clocked_stages}]
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints $::env(FLOW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
# The database is written last, so that its presence marks a finished stage.
proc save_stage {} {
  global stage_dir level
  write_def $stage_dir/$level.def
  write_db  $stage_dir/$level.odb
}
