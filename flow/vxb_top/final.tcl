# ============================================================================
# final.tcl
# Fillers, final database, netlist, parasitics and reports
# ============================================================================

source flow/vxb_top/setup.tcl
source flow/vxb_top/reports.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Every row is filled, each gap with fillers of its neighbours' threshold
# voltage. Plain fillers only: decap cells placed after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the
# session. The netlist leaves out the cells without logic.
write_verilog -remove_cells {TAPCELL* FILLER*} $stage_dir/$level.v
save_stage

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners { read_spef -corner $corner $stage_dir/$level.spef }
check_top_constraints $stage_dir/check_setup.rpt
clock_balance_report $stage_dir/clock_balance.rpt
stage_reports
