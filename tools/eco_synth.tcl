# ============================================================================
# eco_synth.tcl
# gatesyn script of the ECO's patched partition
# ============================================================================
# The level's own script, with the nets of SYNTH_KEEP_NETS kept under their
# RTL names. The physical ECO reads the functions of these nets to find the
# matching nets of the routed base.

rename read_sdc read_sdc_of_level
proc read_sdc {args} {
  read_sdc_of_level {*}$args
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

source [file join [file dirname [info script]] synth.tcl]
