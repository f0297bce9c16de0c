# Flat constraints of one mode

source [file join [file dirname [info script]] handoff.tcl]

set mode $::env(VIEWS_MODE)

flow_step "read the routed block at every corner"
flow_read_kit
define_corners {*}$views_corners
foreach corner $views_corners {
    views_read_corner $corner $corner
}
read_db $views_db
foreach corner $views_corners {
    read_spef -corner $corner [views_file _$corner.spef]
}

# Read the mode's constraints after the wires, which its port budgets are measured on
flow_step "read the $mode constraints"
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

flow_step "write the flat constraints"
write_sdc -digits 6 [views_file _$mode.sdc]

# Read the wires again, since a load set after them is timed wrongly until they are
flow_step "report the slack of the mode"
foreach corner $views_corners {
    read_spef -corner $corner [views_file _$corner.spef]
}
puts [format "flow: %s setup slack %.3f ns, hold slack %.3f ns over every corner" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flow_step "done"
