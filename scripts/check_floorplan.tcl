# Floorplan and scan check

source flow/settings.tcl
source flow/cells.tcl
source flow/views.tcl

# Targets of the floorplan
set target_die {2386.08 1500.66}
set target_placed_utilization_most $floor_utilization_most
set target_aspect 1.6
set target_aspect_tolerance 0.05
set target_notch_width {0.28 0.30}
set target_notch_height 0.40
set target_west_leg 1659.0
set target_keep_out_least 5.0
set target_chains_clk 7
set target_chains_pclk 1
set target_fanout_most 8
set target_signal_layers {Metal2 Metal5}

set failures 0
set checks 0

proc check {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "check: PASS $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Read the placed design
set def $::env(CHECK_DEF)
puts "check: reading $def"
read_lef [view_tech_lef]
foreach lef [view_lefs $::env(DESIGN_MACROS)] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Find the notch as the placement blockage at the north-east corner of the die
set notch {}
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {abs($x2 - $die_ux) < 0.01 && abs($y2 - $die_uy) < 0.01} {
        set notch [list $x1 $y1 $x2 $y2]
    }
}
check notch [expr {[llength $notch] == 4}] "placement blockage at the north-east corner: $notch"
if {![llength $notch]} {
    puts "check: 1 failed of $checks"
    exit 1
}
lassign $notch notch_x notch_y

# Outline of the L
set aspect [expr {$core_width / $core_height}]
set notch_width [expr {($core_ux - $notch_x) / $core_width}]
set notch_height [expr {($core_uy - $notch_y) / $core_height}]
set west_leg [expr {$notch_x - $core_lx}]
check aspect [expr {abs($aspect - $target_aspect) <= $target_aspect_tolerance}] \
    [format "core %.1f x %.1f um, ratio %.3f" $core_width $core_height $aspect]
lassign $target_notch_width notch_least notch_most
check notch_width [expr {$notch_width >= $notch_least - 0.002 && $notch_width <= $notch_most + 0.002}] \
    [format "%.3f of the width" $notch_width]
check notch_height [expr {abs($notch_height - $target_notch_height) <= 0.005}] \
    [format "%.3f of the height" $notch_height]
check west_leg [expr {$west_leg >= $target_west_leg}] [format "%.1f um, at least %.0f" $west_leg $target_west_leg]

# Utilization over the L
set l_area [expr {$core_width * $core_height - ($core_ux - $notch_x) * ($core_uy - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
lassign $target_die die_width die_height
check die [expr {abs($die_ux - $die_lx - $die_width) < 0.005 && abs($die_uy - $die_ly - $die_height) < 0.005}] \
    [format "%.2f x %.2f um, fixed at %.2f x %.2f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $die_width $die_height]
check placed_utilization [expr {$utilization <= $target_placed_utilization_most}] \
    [format "%.1f%% of the L (%.0f um2 of cells, %.0f um2 of macros), at most %.1f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_placed_utilization_most}]]

# Nothing placed, no row and no supply wire in the notch; every routing layer blocked there
set in_notch 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x2 > $notch_x + 0.01 && $y2 > $notch_y + 0.01} {
        incr in_notch
    }
}
check notch_cells [expr {$in_notch == 0}] "$in_notch cells in the notch"
set notch_rows 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    if {$x2 > $notch_x + 0.01 && $y2 > $notch_y + 0.01} {
        incr notch_rows
    }
}
check notch_rows [expr {$notch_rows == 0}] "$notch_rows rows reach into the notch"
set blocked {}
foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x1 y1 x2 y2
    if {$x1 <= $notch_x + 1.0 && $y1 <= $notch_y + 1.0 && $x2 >= $die_ux - 0.01 && $y2 >= $die_uy - 0.01} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend open [$layer getName]
    }
}
check notch_blockage [expr {![llength $open]}] "routing layers open in the notch: [expr {[llength $open] ? $open : {none}}]"
set notch_wires 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            lassign [box_um $wire] x1 y1 x2 y2
            if {$x2 > $notch_x + 1.0 && $y2 > $notch_y + 1.0} {
                incr notch_wires
            }
        }
    }
}
check notch_power [expr {$notch_wires == 0}] "$notch_wires supply shapes in the notch"

# The block's abstract shows the L by obstructions that cover the notch on every layer
proc covers {rects x y} {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}
if {[info exists ::env(CHECK_LEF)]} {
    set file [open $::env(CHECK_LEF)]
    set in_obs 0
    set layer ""
    set obstructions {}
    foreach line [split [read $file] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS { set in_obs 1 }
            END { set in_obs 0 }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$in_obs} {
                    dict lappend obstructions $layer [lrange $words 1 4]
                }
            }
        }
    }
    close $file
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set rects [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}]
        set whole 1
        for {set i 0} {$i <= 16 && $whole} {incr i} {
            for {set j 0} {$j <= 16 && $whole} {incr j} {
                set x [expr {$notch_x + 1.0 + $i * ($die_ux - $notch_x - 1.0) / 16}]
                set y [expr {$notch_y + 1.0 + $j * ($die_uy - $notch_y - 1.0) / 16}]
                set whole [covers $rects $x $y]
            }
        }
        if {!$whole} {
            lappend open [$layer getName]
        }
    }
    check abstract_notch [expr {![llength $open]}] "layers that the abstract leaves open in the notch: [expr {[llength $open] ? $open : {none}}]"
}

# Macros: placed, inside the core, apart, unrotated and facing their logic
set faces {
    *capture0* R0 *capture1* R0
    *work0* MX *work1* MX *work2* R0 *work3* R0
    *energy0* MX *energy1* MX *dl_ram* {R0 MX}
}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set wanted {}
    foreach {pattern orients} $faces {
        if {[string match $pattern $name]} {
            set wanted $orients
        }
    }
    check "macro $name" [expr {[llength $wanted] && $orient in $wanted
        && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        && $x1 >= $core_lx - 0.001 && $y1 >= $core_ly - 0.001 && $x2 <= $core_ux + 0.001 && $y2 <= $core_uy + 0.001
        && !($x2 > $notch_x && $y2 > $notch_y)}] \
        [format "%s at %.2f %.2f, %s, wanted %s" [[$inst getMaster] getName] $x1 $y1 $orient [expr {[llength $wanted] ? $wanted : "no orientation"}]]
    lappend boxes [list $name $x1 $y1 $x2 $y2]
}
check macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] b bx1 by1 bx2 by2
        if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            puts "check: $a overlaps $b"
            incr overlaps
        }
    }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Capture strips along the north edge, two side by side in the west leg
proc macro_box {pattern} {
    foreach box $::boxes {
        if {[string match $pattern [lindex $box 0]]} {
            return [lrange $box 1 end]
        }
    }
    return {0 0 0 0}
}
lassign [macro_box *capture0*] c0x1 c0y1 c0x2 c0y2
lassign [macro_box *capture1*] c1x1 c1y1 c1x2 c1y2
check capture_strips [expr {$core_uy - max($c0y2, $c1y2) <= 60.0 && $c1x1 >= $c0x2 && $c1x2 <= $notch_x}] \
    [format "tops %.1f um under the core's top, C1 from %.1f to %.1f before the notch at %.1f" \
        [expr {$core_uy - max($c0y2, $c1y2)}] $c1x1 $c1x2 $notch_x]

# Keep-out around the macros
set keep_out [expr {$macro_halo}]
set crowded 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $boxes {
        lassign $box name mx1 my1 mx2 my2
        if {$x1 < $mx2 + $keep_out - 0.01 && $x2 > $mx1 - $keep_out + 0.01 && $y1 < $my2 + $keep_out - 0.01 && $y2 > $my1 - $keep_out + 0.01} {
            incr crowded
            break
        }
    }
}
check keep_out [expr {$keep_out >= $target_keep_out_least && $crowded == 0}] \
    [format "%d cells within %.1f um of a macro" $crowded $keep_out]

# Pins on the side of the unit that they serve
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [box_um $box] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_box $bterm] box layer
    if {![llength $box]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $box x1 y1 x2 y2
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend high_pins $name
    }
    if {[string match fe_* $name]} {
        set ok [expr {abs($x1 - $die_lx) < 0.01}]
    } elseif {$name eq "srch_slot"} {
        set ok [expr {abs($y2 - $notch_y) < 0.01 && $x1 >= $notch_x}]
    } elseif {[string match srch_* $name]} {
        set ok [expr {abs($x2 - $notch_x) < 0.01 && $y1 >= $notch_y}]
    } else {
        set ok [expr {abs($y1 - $die_ly) < 0.01}]
        if {$name eq "clk"} {
            lassign [macro_box *work0*] w0x1 w0y1 w0x2 w0y2
            lassign [macro_box *work1*] w1x1 w1y1 w1x2 w1y2
            set ok [expr {$ok && $x1 >= $w0x2 && $x2 <= $w1x1}]
        }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
check pin_sides [expr {![llength $misplaced]}] "misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"
check pin_layers [expr {![llength $high_pins]}] "signal pins above Metal5: [expr {[llength $high_pins] ? $high_pins : {none}}]"

# Routing layers and supply pins
lassign $target_signal_layers layer_low layer_high
check signal_layers [expr {$route_layer_low eq $layer_low && $route_layer_high eq $layer_high}] \
    "signals route on $route_layer_low to $route_layer_high"
set top_two 0
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_two
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [pin_box $bterm] box layer
        lappend supply_layers $layer
    }
}
check top_metal2_empty [expr {$top_two == 0}] "$top_two shapes on TopMetal2"
check supply_pins [expr {[llength $supply_layers] && [lsort -unique $supply_layers] eq "TopMetal1"}] \
    "supply pins on [lsort -unique $supply_layers]"

# Supply pins of every instance on VDD or VSS
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                if {$floating < 5} {
                    puts "check: [$inst getName] [[$iterm getMTerm] getName] is off the supply"
                }
                incr floating
            }
        }
    }
}
check supply_connections [expr {$floating == 0}] "$floating supply pins off VDD and VSS"

# Buffers and inverters that repair puts on a net
proc is_repeater {inst} {
    string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

# A VDD strap on Metal5 across the periphery band at each SRAM's pin edge, and a VSS strap across each SRAM
set band 38.8
set m5_straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
                lappend m5_straps [concat [list [$net getName]] [box_um $wire]]
            }
        }
    }
}
set unfed {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx1 my1 mx2 my2
    if {[$inst getOrient] eq "MX"} {
        set band_low [expr {$my2 - $band}]
        set band_high $my2
    } else {
        set band_low $my1
        set band_high [expr {$my1 + $band}]
    }
    set vdd 0
    set vss 0
    foreach strap $m5_straps {
        lassign $strap name x1 y1 x2 y2
        if {min($x2, $mx2) - max($x1, $mx1) < 0.9 * ($mx2 - $mx1)} {
            continue
        }
        if {$name eq "VDD" && $y1 >= $band_low && $y2 <= $band_high} {
            incr vdd
        }
        if {$name eq "VSS" && $y1 >= $my1 && $y2 <= $my2} {
            incr vss
        }
    }
    if {!$vdd || !$vss} {
        lappend unfed "[$inst getName] ($vdd VDD straps on the band, $vss VSS straps)"
    }
}
check sram_straps [expr {![llength $unfed]}] "SRAMs without their Metal5 straps: [expr {[llength $unfed] ? $unfed : {none}}]"

# Every supply shape joined to the grid
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    check "grid $net" $ok [expr {$ok ? "all shapes joined" : $message}]
}

# Follow a net through buffers and inverters to the pins that it reaches
proc reached_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Trace the clock port behind a clock pin
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan chains from scan_in to scan_out
set scan_masters [dict values $cells_scan_map]
set scan_flops {}
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}
set chained 0
set chain_faults {}
set chain_count [expr {$target_chains_clk + $target_chains_pclk}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain < $target_chains_clk ? "clk" : "pclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set scan_pins {}
        set outputs {}
        foreach pin [reached_pins $net] {
            if {[string match *dbBTerm* $pin]} {
                if {[string match scan_out* [$pin getName]]} {
                    lappend outputs [$pin getName]
                }
            } elseif {[[$pin getMTerm] getName] eq [dict get $cells_scan_pins scan_data]} {
                lappend scan_pins $pin
            }
        }
        if {[llength $outputs]} {
            set ended [expr {$outputs eq [list "scan_out\[$chain\]"] && ![llength $scan_pins]}]
            break
        }
        if {[llength $scan_pins] != 1} {
            break
        }
        set inst [[lindex $scan_pins 0] getInst]
        if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
            break
        }
        dict set scan_flops [$inst getName] 1
        lappend clocks [clock_port [$inst findITerm [dict get $cells_scan_pins clock]]]
        set last [$inst getName]
        incr length
        set net [[$inst findITerm [dict get $cells_scan_pins output]] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    set ok [expr {$ended && $length > 0 && $clocks eq [list $wanted] && ![string match *stage1* $last]}]
    check "chain $chain" $ok "$length registers on [expr {[llength $clocks] ? $clocks : {no clock}}], wanted $wanted, last $last, [expr {$ended ? {ends on its scan_out} : {broken}}]"
}
check chains_cover [expr {$chained == [dict size $scan_flops] && $chained > 0}] \
    "$chained of [dict size $scan_flops] scan flops on the chains"

# Scan enable on every scan flop and clock gate, through a tree of small fanout
set enable_pins [reached_pins [[$block findBTerm scan_en] getNet]]
set enabled 0
foreach pin $enable_pins {
    if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq [dict get $cells_scan_pins scan_enable]} {
        incr enabled
    }
}
set gates 0
foreach inst $cells {
    if {[[$inst getMaster] getName] eq $cells_clock_gate} {
        incr gates
    }
}
check scan_enable_reach [expr {$enabled == [dict size $scan_flops] + $gates}] \
    "$enabled enable pins reached, [dict size $scan_flops] scan flops and $gates clock gates"
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
check scan_enable_tree [expr {$widest <= $target_fanout_most}] "largest fanout in the scan enable tree $widest"

puts "check: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
