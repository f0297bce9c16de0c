# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/trunk.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl
source $build_dir/outline.tcl

flow_step "read the placed block at both corners"
flow_read_kit
flow_read_corners
read_db $build_dir/place.odb
flow_read_constraints
flow_routing_setup_layers

flow_step "take the loads off the clock port"
set clk_loads [trunk_detach clk]

flow_step "build the trunk"
set nodes [trunk_nodes]
set trunk_nets [trunk_build clk $nodes]

flow_step "hang registers and clock gates on heads at their trunk nodes"
set register_heads [trunk_heads clk $nodes $trunk_nets registers [dict get $clk_loads registers]]
set gate_heads [trunk_heads clk $nodes $trunk_nets gates [dict get $clk_loads gates] $trunk_stage_length]
detailed_placement

# The leaves are built below the heads and the gates alone, so the trunk and the SRAM taps stay as drawn.
# The cells that drive the register clusters are the smallest leaf cell, which meets the tree's slew
# aim at eight clock pins; the levels above keep the choice of all leaf cells.
flow_step "build the leaf trees"
set leaf_nets [concat $register_heads $gate_heads [trunk_gated_nets] pclk]
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size $trunk_fanout_most \
    -buf_list $trunk_leaf_cells -sink_clustering_buffer $trunk_sink_cell -max_skew $cts_leaf_skew -apply_ndr none

flow_step "split clock nets over the fanout limit"
trunk_split_fanout {pclk}
detailed_placement

flow_step "tap the SRAM clocks from the trunk"
trunk_tap_srams $nodes $trunk_nets [dict get $clk_loads srams]

flow_step "time the tree"
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

flow_step "size the SRAM clock advance from the data-in hold"
set advance [trunk_advance [dict get $clk_loads srams]]

flow_step "balance the feeds against the SRAM taps"
trunk_balance $register_heads [dict get $clk_loads srams] $advance

flow_step "repair hold at both corners"
trunk_freeze $trunk_nets
read_sdc constraints/func.sdc
estimate_parasitics -placement
set guards [flow_guard_pin_rows $sram_pin_rows]
flow_repair_hold_missed $cts_hold_margin
flow_step "repair setup after the hold repair"
flow_repair_setup_failing $place_setup_margin
detailed_placement
flow_release_pin_rows $guards
check_placement -verbose

flow_step "report timing"
estimate_parasitics -placement
set setup_faults [report_stage cts]
if {$setup_faults ne ""} {
    puts $setup_faults
    flow_fail "the constraints leave endpoints or clocks open"
}

flow_step "save"
global_connect
flow_save cts
write_verilog $build_dir/cts.v
flow_step "done"
