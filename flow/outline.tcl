# L outline

# Sum the cell and macro areas in square microns
proc outline_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

proc outline_snap {value step} {
    expr {round($value / $step) * $step}
}

# Core of the L inside the fixed die, and the notch cut from its north-east corner
proc outline_fixed {} {
    global floor_die_width floor_die_height floor_notch_width floor_notch_height floor_margin
    set site_width 0.48
    set row_height 3.78
    set lx [outline_snap $floor_margin $site_width]
    set ly [outline_snap $floor_margin $row_height]
    set ux [expr {$floor_die_width - $lx}]
    set uy [expr {$floor_die_height - $ly}]
    set notch_x [expr {$floor_die_width - $floor_notch_width}]
    set notch_y [expr {$floor_die_height - $floor_notch_height}]

    dict create \
        core [list $lx $ly $ux $uy] \
        die [list 0.0 0.0 $floor_die_width $floor_die_height] \
        notch_x $notch_x notch_y $notch_y \
        notch_width [expr {($ux - $notch_x) / ($ux - $lx)}] \
        west_leg [expr {$notch_x - $lx}]
}

# Take the fixed outline and fail on a netlist that no longer fits it
proc outline_size {} {
    global floor_west_leg_least floor_utilization_most
    set outline [outline_fixed]
    lassign [outline_areas] cells macros
    set area [expr {$cells + $macros}]
    set l_area [outline_l_area $outline]
    set utilization [expr {$area / $l_area}]
    dict set outline cell_area $cells
    dict set outline macro_area $macros
    dict set outline utilization $utilization

    lassign [dict get $outline core] lx ly ux uy
    puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, notch from x %.2f and y %.2f" \
        [lindex [dict get $outline die] 2] [lindex [dict get $outline die] 3] \
        [expr {$ux - $lx}] [expr {$uy - $ly}] [dict get $outline notch_x] [dict get $outline notch_y]]
    puts [format "flow: cells %.0f um2 and macros %.0f um2 take %.1f%% of the L (%.0f um2)" \
        $cells $macros [expr {100.0 * $utilization}] $l_area]
    puts [format "flow: the west leg is %.1f um, at least %.1f um needed" \
        [dict get $outline west_leg] $floor_west_leg_least]

    if {[dict get $outline west_leg] < $floor_west_leg_least} {
        flow_fail [format "the west leg of %.1f um can't hold the capture strips (%.1f um)" \
            [dict get $outline west_leg] $floor_west_leg_least]
    }
    if {$utilization > $floor_utilization_most} {
        flow_fail [format "the netlist takes %.1f%% of the L, more than the %.1f%% that the outline holds" \
            [expr {100.0 * $utilization}] [expr {100.0 * $floor_utilization_most}]]
    }
    return $outline
}

# Area of the core less the notch
proc outline_l_area {outline} {
    lassign [dict get $outline core] lx ly ux uy
    expr {($ux - $lx) * ($uy - $ly) - ($ux - [dict get $outline notch_x]) * ($uy - [dict get $outline notch_y])}
}

# Make die, core and rows, then close the notch
proc outline_apply {outline} {
    global notch_inset
    initialize_floorplan -die_area [dict get $outline die] -core_area [dict get $outline core] -site CoreSite
    flow_routing_setup

    # Block placement and every layer in the notch
    lassign [dict get $outline die] die_lx die_ly die_ux die_uy
    set block [ord::get_db_block]
    set x1 [flow_dbu [dict get $outline notch_x]]
    set y1 [flow_dbu [dict get $outline notch_y]]
    set x2 [flow_dbu $die_ux]
    set y2 [flow_dbu $die_uy]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2

    # The routing blockage stands a spacing back from the notch's edges, where pins sit
    set inset [flow_dbu $notch_inset]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer [expr {$x1 + $inset}] [expr {$y1 + $inset}] $x2 $y2
        }
    }
}

# Cut the rows around the macros and out of the notch
proc outline_cut_rows {outline} {
    global macro_halo row_least_width
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_least_width

    set block [ord::get_db_block]
    set notch_x [flow_dbu [dict get $outline notch_x]]
    set notch_y [flow_dbu [dict get $outline notch_y]]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        incr cut
        set sites [expr {($notch_x - $origin_x) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
        }
    }
    puts "flow: $cut rows cut at the notch"
}

# Write the outline for later stages and checks
proc outline_save {outline path} {
    set file [open $path w]
    puts $file "# Generated by the floorplan stage"
    dict for {key value} $outline {
        puts $file [list set outline_$key $value]
    }
    close $file
}
