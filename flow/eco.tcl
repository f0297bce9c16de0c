# Functional ECO on the routed block

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $::env(ECO_OUTLINE)

# OpenROAD has no command that takes a new netlist into a routed block, so these steps stop the ECO
# unless the hooks that the Makefile names (ECO_HOOKS) give them
proc flow_eco_open {} {
    flow_fail "no layout command opens an ECO session"
}

proc flow_eco_take_netlist {path} {
    flow_fail "no layout command takes $path into the routed block"
}

proc flow_eco_place_and_route {low high} {
    flow_fail "no layout command places and routes the changes of an ECO"
}

if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

flow_step "read the routed block at both corners"
flow_read_kit
flow_read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow_read_constraints
flow_routing_setup_layers
set block [ord::get_db_block]

# Hold every placed cell where it is. Fill stays free, so that new cells can take its room.
flow_step "hold the placed cells"
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $cells_fill} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
puts "flow: [llength $held] cells held in place"

# Take the changed registers' input cones from the patched netlist, and sweep the gates left without a load
flow_step "take the patched netlist"
flow_eco_open
set changed [flow_eco_take_netlist $::env(ECO_NETLIST)]
puts "flow: $changed nets have other pins"
if {!$changed} {
    flow_fail "the patched netlist changes nothing"
}

flow_step "place the new cells and route the changed nets"
flow_eco_place_and_route $route_layer_low $route_layer_high

flow_step "check antennas"
file mkdir $::env(ECO_BUILD)/reports
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $::env(ECO_BUILD)/reports/antenna.rpt]
    puts "flow: $antennas antenna violations"
    if {!$antennas} {
        break
    }
    flow_step "repair antennas, round $round"
    flow_eco_open
    repair_antennas $cells_antenna_diode -ratio_margin $route_antenna_margin
    flow_eco_place_and_route $route_layer_low $route_layer_high
}
if {$antennas} {
    flow_fail "$antennas antenna violations after three repairs"
}

flow_step "fill the rows"
filler_placement $cells_fill
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

flow_step "report timing on the extracted wires"
set build_dir $::env(ECO_BUILD)
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set setup_faults [report_stage eco]
if {$setup_faults ne ""} {
    puts $setup_faults
    flow_fail "the constraints leave endpoints or clocks open"
}
set electrical_faults [report_electrical_faults]
if {$electrical_faults ne ""} {
    puts $electrical_faults
    flow_fail "pins stay over their slew, load or fanout limits after the ECO"
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < 0 || $hold_slack < 0} {
    flow_fail [format "the ECO leaves setup %.3f ns and hold %.3f ns" $setup_slack $hold_slack]
}

flow_step "save"
flow_save eco
write_verilog $build_dir/eco.v
flow_step "done"
