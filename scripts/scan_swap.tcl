# ============================================================================
# scan_swap.tcl
# Swap of every plain flop for its scan twin
# ============================================================================
# Sourced by a floorplan stage. DFFHQNx1 to x3 become SDFHx1 to x3 of the
# same threshold voltage, under the same name, so that equivalence still pairs
# them. SE joins scan_en. SI joins the flop's own D net until the chains are
# stitched by location after placement, and with scan_en low it is never read.
# The flops of the reset synchronizers have an asynchronous clear, which no
# scan flop offers, and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $master_name" }

  set name   [$inst getName]
  set data   [[$inst findITerm D]   getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN]  getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $data
  incr swapped
}

# Every flop is now a scan flop, a synchronizer flop with a clear, or an error.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQNx1_* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [llength $plain], first: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
