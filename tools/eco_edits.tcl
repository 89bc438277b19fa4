# Layout ECO hooks of laypnr: the netlist update and the placement, routing
# and repair of what it changed, for flow/urr_top/eco_update.tcl

# Opens a session of edits and takes on the new netlist: registers, blocks and
# ports pair by name, and only cones whose signals change get new gates.
# Returns the number of nets whose pins changed.
proc eco_update_netlist {netlist} {
  follow_edits
  return [update_netlist $netlist]
}

# Places the new cells legally and routes the changed nets globally.
# Returns the tool's figures (overflow, slack on estimated wires).
proc eco_place_edits {} {
  return [follow_edits]
}

# Walks a net's wire shape by shape, with begin and next.
proc wire_shapes {} {
  return [odb::dbWireShapeItr]
}

# Opens, dead ends, rings and joints by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}

# Detailed route of the changed nets, without timing-driven costs
proc detailed_route_untimed {} {
  detailed_route -no_timing
}
