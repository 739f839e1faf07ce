# ============================================================================
# setup.tcl
# Top level settings over the common stage setup
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The top routes up to M7, which it shares with its supply straps. Clock
# wires start at M4, above the rails and cell pins. The layers need tracks,
# which the floorplan stage makes first.
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# The platform's signal estimate is an average fitted on blocks that route
# mostly on M2 and M3. The top's long wires run the corridor on M4 and M6
# and drop on M5 and M7, and at the average resistance placement repair
# chains a buffer every 20 um along them. Estimates before global routing
# take M4 and M5 instead; global routes carry their own layers.
set_wire_rc -signal -layers {M4 M5}

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
# Later stages find the center and the corridor from the partitions that
# bound them: the center lies between u_pair1 and u_pair2, the corridor
# above all four.
proc center_box {} {
  set block [ord::get_db_block]
  set west [[$block findInst u_pair1] getBBox]
  set east [[$block findInst u_pair2] getBBox]
  return [list [$west xMax] [[$block getDieArea] yMin] [$east xMin] [$west yMax]]
}

proc corridor_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pair [[$block findInst u_pair0] getBBox]
  return [list [$die xMin] [$pair yMax] [$die xMax] [$die yMax]]
}

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------
# The resets are asynchronous inputs with a bound and no input delay. Two of
# the timer's warnings stand by design. The reset bounds end at the
# partitions' reset pins, and the paths on from them through the
# partitions' port gates follow the assertion at any time, so the top times
# them for hold alone (STA-7709). The pair number is tied at the top, and
# the partition's view keeps every arc from it as if it switched, which
# counts any path that the constants would remove (STA-3793).
proc check_top_constraints {report} {
  check_constraints $report {rst_core_n rst_ring_n} \
    {STA-7709 u_pair*/rst_core_n STA-7709 u_pair*/rst_ring_n STA-3793 u_pair*/pair_id*}
}
