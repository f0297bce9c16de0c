# Stage reports

# Write timing, area and utilization of a stage
proc report_stage {stage} {
    global build_dir
    set dir $build_dir/reports
    file mkdir $dir
    set path $dir/$stage.rpt
    puts "flow: writing $path"

    with_output_to_variable ends {
        report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3
    }
    with_output_to_variable timing {
        report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3
    }
    with_output_to_variable hold {
        report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
    }
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    with_output_to_variable unconstrained {
        check_setup -verbose
    }
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]

    set file [open $path w]
    puts $file "== $stage"
    puts $file [format "setup wns %.3f ns" [sta::time_sta_ui $wns]]
    puts $file [format "setup tns %.3f ns" [sta::time_sta_ui $tns]]
    puts $file [format "hold wns %.3f ns" [sta::time_sta_ui $hold_wns]]
    puts $file [report_utilization_line]
    puts $file "== check_setup"
    puts $file $unconstrained
    puts $file "== electrical violations"
    puts $file $electrical
    puts $file "== setup ends"
    puts $file $ends
    puts $file "== setup paths"
    puts $file $timing
    puts $file "== hold paths"
    puts $file $hold
    close $file

    puts [format "flow: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold_wns]]
    puts "flow: [report_utilization_line]"
    return [string trim $unconstrained]
}

# Count cells and the utilization over the L
proc report_utilization_line {} {
    global outline_core outline_notch_x outline_notch_y
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match *fill* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    lassign $outline_core lx ly ux uy
    set l_area [expr {($ux - $lx) * ($uy - $ly) - ($ux - $outline_notch_x) * ($uy - $outline_notch_y)}]
    format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization over the L %.1f%%" \
        $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
}

# Pins over their slew, load or fanout limits, as report_check_types lists them
proc report_electrical_faults {} {
    with_output_to_variable faults {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    string trim $faults
}
