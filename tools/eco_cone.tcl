# ============================================================================
# eco_cone.tcl
# gatesyn script of the ECO's new cones, built for area
# ============================================================================
# The cones are built for the least area without timing, since the ECO's
# cell count is bounded. Repair sizes them on the layout.

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top eco_cone $::env(CONE_IN)
set_design_rules -rebuild cells
synthesize -effort high -goal area

report_results > $::env(CONE_OUT).rpt
write_netlist $::env(CONE_OUT)
