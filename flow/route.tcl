# Detailed routing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $build_dir/outline.tcl

flow_step "read the global routes"
flow_read_kit
flow_read_corners
read_db $build_dir/groute.odb
read_guides $build_dir/groute.guide
set ::clock_tree_built 1
flow_read_constraints
flow_routing_setup_layers

flow_step "route in detail"
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $route_layer_low \
    -top_routing_layer $route_layer_high -verbose 1

flow_step "check antennas"
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "flow: $antennas antenna violations"

flow_step "report timing on the extracted wires"
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set setup_faults [report_stage route]
if {$setup_faults ne ""} {
    puts $setup_faults
    flow_fail "the constraints leave endpoints or clocks open"
}
set electrical_faults [report_electrical_faults]
if {$electrical_faults ne ""} {
    puts $electrical_faults
    flow_fail "pins stay over their slew, load or fanout limits on the routed wires"
}

flow_step "save"
global_connect
flow_save route
write_verilog $build_dir/route.v
flow_step "done"
