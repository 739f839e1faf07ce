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
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".v"} {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  read_verilog $input
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
  link_design $level
} else {
  read_db $input
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
# The database is written last, so that its presence marks a finished stage.
proc save_stage {} {
  global stage_dir level
  write_def $stage_dir/$level.def
  write_db  $stage_dir/$level.odb
}
