# ============================================================================
# eco_netlist.tcl
# Netlist update of a routed layout by the router
# ============================================================================

# Registers, macros and ports of the layout get the signals of the new
# netlist, and cells that still serve stay. New cells get a place near
# their pins, not a legal one, and the changed nets lose their wires.
# Returns the number of nets whose pins changed.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}
