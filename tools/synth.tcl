# ============================================================================
# synth.tcl
# gatesyn script for one level of the design
# ============================================================================
# Run by tools.mk. Every input comes from the environment that the Makefile
# sets.

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set threads   $::env(SYNTH_THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first library sets the time unit (ps). The
# macros' views, in ns, come last.
foreach lib $::env(SYNTH_CELL_LIBS)  { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers that are constant or equal in the base revision (the registered
# readies) stay, so that the later ECO finds them and equivalence pairs them
# by name. Every register also keeps the polarity of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Nets that the level's logic must keep, named by the Makefile
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

file mkdir $out_dir
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                 > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_self_check              > $out_dir/self_check.rpt

write_netlist $out_dir/$top.v
