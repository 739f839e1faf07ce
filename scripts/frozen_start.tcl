# ============================================================================
# frozen_start.tcl
# The base revision's top database, as the ECO top's frozen-check start
# ============================================================================
# Run in OpenROAD with START_LEFS, START_DEF and START_ODB set. The sign-off
# command stops its frozen check when the start is byte for byte the final
# layout, which the ECO top's DEF is, and its OpenROAD cannot read the
# router's own database (a newer schema). This writes the base top's
# database again from its routed DEF and the base partition's LEF, in a
# schema that the command reads; nothing in it is changed.

foreach name {START_LEFS START_DEF START_ODB} {
  if {![info exists ::env($name)]} { error "frozen_start.tcl: $name is not set" }
}
foreach lef $::env(START_LEFS) { read_lef $lef }
read_def $::env(START_DEF)

set block [ord::get_db_block]
if {[$block getName] ne "vxb_top"} {
  error "frozen_start.tcl: the DEF is of [$block getName], not vxb_top"
}
puts [format "START %s: %d instances, %d nets, %d pins" [$block getName] \
  [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
write_db $::env(START_ODB)
