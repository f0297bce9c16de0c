# SRAM strips

set macro_wide RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_energy RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_delay RM_IHPSG13_1P_256x16_c2_bm_bist

# Find one macro by master and instance name
proc macros_find {master_name pattern} {
    set found {}
    foreach inst [flow_macro_instances $master_name] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one $master_name named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macros_size {inst} {
    set master [$inst getMaster]
    list [flow_um [$master getWidth]] [flow_um [$master getHeight]]
}

# Put a macro with its lower left corner at x y, pins south (R0) or north (MX)
proc macros_put {inst x y orient} {
    set x [outline_snap $x 0.48]
    set y [outline_snap $y 0.42]
    $inst setOrient $orient
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "flow: %-24s %-32s at %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Place the strips from the data flow
proc macros_place {outline} {
    global macro_wide macro_energy macro_delay
    global strip_edge_gap strip_column_gap strip_energy_gap strip_lane_share

    lassign [dict get $outline core] lx ly ux uy
    set capture0 [macros_find $macro_wide *capture0*]
    set capture1 [macros_find $macro_wide *capture1*]
    set work0 [macros_find $macro_wide *work0*]
    set work1 [macros_find $macro_wide *work1*]
    set work2 [macros_find $macro_wide *work2*]
    set work3 [macros_find $macro_wide *work3*]
    set energy0 [macros_find $macro_energy *energy0*]
    set energy1 [macros_find $macro_energy *energy1*]
    set delay [macros_find $macro_delay *dl*]

    lassign [macros_size $capture0] wide_width strip_height
    lassign [macros_size $energy0] energy_width energy_height
    lassign [macros_size $delay] delay_width delay_height

    # Two columns of wide strips in the west leg
    set column0 [expr {$lx + $strip_edge_gap}]
    set column1 [expr {$column0 + $wide_width + $strip_column_gap}]

    # Share the height left over between the lane channel and the finger band
    set spare [expr {($uy - $ly) - 2 * $strip_edge_gap - 3 * $strip_height - $energy_height - $strip_energy_gap}]
    if {$spare <= 0} {
        flow_fail "the core is too low for four rows of strips"
    }
    set lane_channel [expr {$strip_lane_share * $spare}]
    set pair_a_y [expr {$ly + $strip_edge_gap}]
    set pair_b_y [expr {$pair_a_y + $strip_height + $lane_channel}]
    set energy_y [expr {$pair_b_y + $strip_height + $strip_energy_gap}]
    set capture_y [expr {$uy - $strip_edge_gap - $strip_height}]
    set band_low [expr {$energy_y + $energy_height}]

    # Working pair A at the bottom faces north, pair B faces it across the lane channel
    macros_put $work0 $column0 $pair_a_y MX
    macros_put $work1 $column1 $pair_a_y MX
    macros_put $work2 $column0 $pair_b_y R0
    macros_put $work3 $column1 $pair_b_y R0

    # Delay line at the west edge and the energy banks above pair B, all facing the finger band
    set energy0_x [expr {$column0 + $delay_width + $strip_column_gap}]
    macros_put $delay $column0 $energy_y MX
    macros_put $energy0 $energy0_x $energy_y MX
    macros_put $energy1 [expr {$energy0_x + $energy_width + $strip_column_gap}] $energy_y MX

    # Capture banks along the north edge face the fingers
    macros_put $capture0 $column0 $capture_y R0
    macros_put $capture1 $column1 $capture_y R0

    dict set outline lane_mouth [expr {$column1 - $strip_column_gap / 2}]
    dict set outline band [list $band_low $capture_y]
    dict set outline delay_band [list $energy_y [expr {$energy_y + $delay_height}]]
    return $outline
}
