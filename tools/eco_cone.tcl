# ============================================================================
# eco_cone.tcl
# gatesyn script of the ECO's new cones, built for delay
# ============================================================================
# The cones are timed against the arrival of their inputs in the routed
# base (CONE_SDC), so that the late nets of the grant loop enter last, and
# gatesyn gives the time to spare back as area, since the ECO's cell count
# is bounded. Repair sizes them on the layout.

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top eco_cone $::env(CONE_IN)
set_design_rules -rebuild cells
if {[info exists ::env(CONE_SDC)]} { read_sdc $::env(CONE_SDC) }
synthesize -effort high

report_results > $::env(CONE_OUT).rpt
write_netlist $::env(CONE_OUT)
