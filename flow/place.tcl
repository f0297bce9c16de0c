# Placement stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/ties.tcl
source $flow_dir/report.tcl
source $build_dir/outline.tcl

flow_step "read the floorplan"
flow_read_kit
flow_read_liberty
read_db $build_dir/floorplan.odb
flow_read_constraints
flow_routing_setup_layers

# Synthesis buffered nets before the cells had places; those buffers would pull the first placement
# and the scan order, and the repairs below buffer again on real places
flow_step "remove synthesis buffers"
remove_buffers

flow_step "share tie cells among the SRAMs' constant pins"
ties_share_srams $ties_group_most $ties_span_most

flow_step "place for scan order"
global_placement -density $place_density -random_seed $place_seed

flow_step "stitch the scan chains"
scan_stitch

flow_step "place for timing"
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

flow_step "buffer ports and the scan enable"
buffer_ports -inputs -outputs
scan_buffer_tree scan_en $cells_port_driver
scan_buffer_tree test_mode $cells_port_driver

flow_step "repair slew, load and fanout"
estimate_parasitics -placement
repair_design

flow_step "legalize"
detailed_placement

flow_step "repair setup after legalizing"
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

flow_step "report timing at the slow corner"
estimate_parasitics -placement
set setup_faults [report_stage place]
if {$setup_faults ne ""} {
    puts $setup_faults
    flow_fail "the constraints leave endpoints or clocks open"
}

flow_step "save"
global_connect
flow_save place
write_verilog $build_dir/place.v
write_abstract_lef $build_dir/place.lef
flow_step "done"
