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
# Repair
# ----------------------------------------------------------------------------
# Port paths that cross the strip (the far partitions' scan chains) miss by
# more than repair can reach, and repair then stops at the worst end. It is
# told to go on and close the ends within reach.
set_opt_config -close_reachable 1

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
