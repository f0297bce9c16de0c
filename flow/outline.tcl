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

# Work out the core of the L from the area, the aspect ratio and the notch
proc outline_for_notch {area notch_width} {
    global floor_utilization floor_aspect floor_notch_height floor_margin
    set site_width 0.48
    set row_height 3.78
    set l_share [expr {1.0 - $notch_width * $floor_notch_height}]
    set height [expr {sqrt($area / ($floor_utilization * $l_share * $floor_aspect))}]
    set width [expr {$floor_aspect * $height}]

    set core_width [outline_snap $width $site_width]
    set core_height [outline_snap $height $row_height]
    set lx [outline_snap $floor_margin $site_width]
    set ly [outline_snap $floor_margin $row_height]
    set ux [expr {$lx + $core_width}]
    set uy [expr {$ly + $core_height}]
    set notch_x [expr {$lx + [outline_snap [expr {(1.0 - $notch_width) * $core_width}] $site_width]}]
    set notch_y [expr {$ly + [outline_snap [expr {(1.0 - $floor_notch_height) * $core_height}] $row_height]}]

    dict create \
        core [list $lx $ly $ux $uy] \
        die [list 0.0 0.0 [expr {$ux + $lx}] [expr {$uy + $ly}]] \
        notch_x $notch_x notch_y $notch_y notch_width $notch_width \
        west_leg [expr {$notch_x - $lx}]
}

# Size the outline and narrow the notch until the capture strips fit
proc outline_size {} {
    global floor_notch_width floor_notch_width_least floor_west_leg_least floor_utilization
    lassign [outline_areas] cells macros
    set area [expr {$cells + $macros}]
    puts [format "flow: cells %.0f um2, macros %.0f um2, target utilization %.1f%%" \
        $cells $macros [expr {100 * $floor_utilization}]]

    set notch_width $floor_notch_width
    while {1} {
        set outline [outline_for_notch $area $notch_width]
        puts [format "flow: notch %.3f of the width leaves a west leg of %.1f um" \
            $notch_width [dict get $outline west_leg]]
        if {[dict get $outline west_leg] >= $floor_west_leg_least} {
            break
        }
        set notch_width [expr {$notch_width - 0.005}]
        if {$notch_width < $floor_notch_width_least - 1e-9} {
            flow_fail [format "the west leg is narrower than %.0f um even with the notch at %.2f of the width" \
                $floor_west_leg_least $floor_notch_width_least]
        }
    }

    lassign [dict get $outline core] lx ly ux uy
    set l_area [outline_l_area $outline]
    dict set outline cell_area $cells
    dict set outline macro_area $macros
    puts [format "flow: core %.2f x %.2f um, notch from x %.2f and y %.2f, utilization over the L %.1f%%" \
        [expr {$ux - $lx}] [expr {$uy - $ly}] [dict get $outline notch_x] [dict get $outline notch_y] \
        [expr {100.0 * $area / $l_area}]]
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
