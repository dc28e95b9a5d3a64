# Functional ECO on a routed layout. The router's own commands take a new netlist into the database and route the
# changed nets: update_netlist keeps every cell that still serves and gives new cells a place nearby, and
# follow_edits places the changed cells and routes the changed nets of an incremental session.

# Opens the incremental session, before the edits. Returns overflow, edges and timing of the base as a dict.
proc eco_begin {} {
    return [follow_edits]
}

# Changes the design until its registers, blocks and ports get the signals of the target netlist. Returns the count
# of nets with other pins.
proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# Routes the changed nets globally and closes the session. Returns overflow, edges and timing as a dict.
proc eco_route_changes {} {
    set result [follow_edits]
    global_route -end_incremental
    return $result
}
