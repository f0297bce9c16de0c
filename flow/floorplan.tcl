# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl
source $flow_dir/pdn.tcl

flow_step "read the synthesized netlist"
flow_read_kit
flow_read_liberty
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

flow_step "size the L outline"
set outline [outline_size]
outline_apply $outline

flow_step "place the SRAM strips"
set outline [macros_place $outline]
outline_cut_rows $outline

flow_step "place the pins"
pins_place $outline

flow_step "swap flops for scan flops"
scan_swap

flow_step "build the power grid"
pdn_build

flow_step "save"
outline_save $outline $build_dir/outline.tcl
flow_save floorplan
flow_step "done"
