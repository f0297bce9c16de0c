# ECO steps that take commands of the team's layout tool (laypnr), which OpenROAD lacks.
# flow/eco.tcl sources this file when the Makefile names it (ECO_HOOKS in tools.mk).

# Open the session in which the router follows the edits (follow_edits, before the edits)
proc flow_eco_open {} {
    follow_edits
}

# Give registers, SRAMs and ports the signals of the patched netlist (update_netlist). Cells that still
# serve stay, the new cones' cells come in near their pins, and gates left without a load go.
proc flow_eco_take_netlist {path} {
    update_netlist $path
}

# Place the new cells among the held ones, route the changed nets in detail and time the result
# (follow_edits -detailed), and stop on a route that leaves violations
proc flow_eco_place_and_route {low high} {
    set result [follow_edits -detailed -route_args "-bottom_routing_layer $low -top_routing_layer $high"]
    puts "flow: placed and routed the changes: $result"
    if {[dict get $result violations] != 0 || [dict get $result overflow] != 0} {
        flow_fail "the changed nets leave [dict get $result violations] violations and overflow [dict get $result overflow]"
    }
}
