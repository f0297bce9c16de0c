# Abstract and parasitics

source [file join [file dirname [info script]] handoff.tcl]

flow_step "read the routed block"
flow_read_kit
read_db $views_db

flow_step "write the abstract"
write_abstract_lef [views_file .lef]

flow_step "extract the routed wires"
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules

# The kit gives one set of extraction rules, so every corner gets the same wires
foreach corner $views_corners {
    flow_step "write the parasitics for $corner"
    write_spef [views_file _$corner.spef]
}
flow_step "done"
