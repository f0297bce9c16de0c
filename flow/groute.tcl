# Global routing stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $build_dir/outline.tcl

flow_step "read the clock tree stage at both corners"
flow_read_kit
flow_read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
flow_read_constraints
flow_routing_setup_layers

flow_step "route globally"
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair slew, load and fanout on the routes, as a long route can leave a small driver behind
flow_step "repair slew, load and fanout on the global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_design.rpt

flow_step "time on the global routes"
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: global routes give setup %.3f ns and hold %.3f ns" $setup_slack $hold_slack]

# Repair on the routes only what they broke, then route the touched nets again. Hold is padded only
# at ends that miss the margin: ends that meet it get nothing more in hand.
if {$hold_slack < 0} {
    flow_step "repair hold on the global routes"
    global_route -start_incremental
    set guards [flow_guard_pin_rows $sram_pin_rows]
    flow_repair_hold_missed $route_hold_margin
    detailed_placement
    flow_release_pin_rows $guards
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold.rpt
    estimate_parasitics -global_routing
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < 0} {
    flow_step "repair setup on the global routes"
    global_route -start_incremental
    flow_repair_setup_failing 0
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
    estimate_parasitics -global_routing
}

# The routes of the repaired nets can leave a driver under its load: repair those on the new routes.
# A buffer that this repair adds can be rerouted around congestion and fall short in turn, so the
# repair runs again, up to three rounds.
for {set round 1} {$round <= 3 && [report_electrical_faults] ne ""} {incr round} {
    flow_step "repair slew, load and fanout on the repaired routes"
    global_route -start_incremental
    repair_design
    detailed_placement
    set report [expr {$round == 1 ? "congestion_design2.rpt" : "congestion_design2_$round.rpt"}]
    global_route -end_incremental -congestion_report_file $build_dir/reports/$report
    estimate_parasitics -global_routing
}

flow_step "report timing on the global routes"
set setup_faults [report_stage groute]
if {$setup_faults ne ""} {
    puts $setup_faults
    flow_fail "the constraints leave endpoints or clocks open"
}
set electrical_faults [report_electrical_faults]
if {$electrical_faults ne ""} {
    puts $electrical_faults
    flow_fail "pins stay over their slew, load or fanout limits on the global routes"
}

flow_step "repair antennas on the global routes"
repair_antennas $cells_antenna_diode -ratio_margin $route_antenna_margin
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cells_antenna_diode} {
        incr diodes
    }
}
puts "flow: $diodes antenna diodes in the block"
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_antenna.rpt

# Plain fill cells only: decap cells break the kit's Metal1 spacing rule M1.b
flow_step "fill the rows"
filler_placement $cells_fill
global_connect
check_placement -verbose

flow_step "save"
flow_save groute
write_guides $build_dir/groute.guide
flow_step "done"
