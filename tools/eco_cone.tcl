# ============================================================================
# eco_cone.tcl
# gatesyn script of the ECO's new cones, built for area
# ============================================================================
# The cones end late in the bank grant's cycle. Their constraints, written
# beside them, bring the grant's terms in last on a virtual clock.

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top eco_cone $::env(CONE_IN)
set_design_rules -rebuild cells
read_sdc [file rootname $::env(CONE_IN)].sdc
synthesize -effort high

report_results > $::env(CONE_OUT).rpt
write_netlist $::env(CONE_OUT)
