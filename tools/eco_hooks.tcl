# The router's own commands for a functional ECO on a routed database; flow/eco.tcl calls
# these procedures.

# Opens the session of edits, whose changed nets the later calls place and route.
proc eco_begin {} {
    follow_edits
}

# Rewires the database until every register, macro and output port takes its signal from the
# new netlist, keeping the cells that still serve and solving which nets are equal.
proc eco_read_netlist {netlist} {
    return [update_netlist $netlist]
}

# Places what changed, routes the changed nets globally and in detail, and extracts.
proc eco_follow {} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                         -top_routing_layer $::env(MAX_ROUTING_LAYER)] \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]]
    puts "eco: $result"
    return $result
}

# Closes the session.
proc eco_end {} {
    global_route -end_incremental
}
