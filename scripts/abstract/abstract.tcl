# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set out_dir  $::env(ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# Partition database and the libraries of this corner alone
# ----------------------------------------------------------------------------
# A session with several corners loaded gives every view the slow
# clock-to-output, so each corner is written from a session of its own. A
# database brings its own LEF; a DEF needs the kit's.
set source $::env(PAIR_LAYOUT)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $source
}

foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# The driving cell of the clock port would be counted into every arc of the
# view, so the constraints are read without set_driving_cell.
set sdc_in  [open $::env(PAIR_SDC)]
set sdc_out [open $out_dir/vxb_lane_pair_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_driving_cell} $line]} continue
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $out_dir/vxb_lane_pair_$corner.sdc

source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The stage of the source layout sets how its wires and clocks are read:
# floorplan (no cells placed), place, cts or route.
set stage $::env(PAIR_STAGE)
switch $stage {
  floorplan {}
  place {
    estimate_parasitics -placement
  }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  route {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    error "unknown partition stage $stage"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The LEF is the same at every corner and comes from the slow session.
write_timing_model -library_name vxb_lane_pair_$corner -cell_name vxb_lane_pair \
  $out_dir/vxb_lane_pair_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/vxb_lane_pair.lef
}
