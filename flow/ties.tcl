# Tie cells of the SRAMs' constant pins
#
# The SRAM wrappers tie the bit masks high and the BIST inputs and unused data bits low: about 170
# pins an SRAM, side by side along its pin edge. Left to the repairs, each pin gets a tie cell of its
# own. Here the pins of one value are taken in runs along the edge, up to the fanout limit and a
# short span, and each run gets one tie cell under dont_touch, which the repairs then leave alone.

# The tie master and its output pin for a value
proc ties_cell {value} {
    global cells_tie_high cells_tie_low
    if {$value} {
        return $cells_tie_high
    }
    return $cells_tie_low
}

# The value that a net carries if a tie cell drives it, else ""
proc ties_value {net} {
    global cells_tie_high cells_tie_low
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq [lindex $cells_tie_high 0]} {
            return 1
        }
        if {[$master getName] eq [lindex $cells_tie_low 0]} {
            return 0
        }
    }
    return ""
}

# Share tie cells among neighbouring constant pins of each SRAM: at most group_most pins a cell,
# spread over at most span_most um along the edge. Returns the number of tie cells made.
proc ties_share_srams {group_most span_most} {
    set block [ord::get_db_block]
    set made 0
    set taken 0
    foreach inst [lsort -command flow_compare_names [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pins {0 {} 1 {}}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
                continue
            }
            set value [ties_value $net]
            if {$value eq ""} {
                continue
            }
            set pin_box [$iterm getBBox]
            dict lappend pins $value [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm]
        }
        set span [flow_dbu $span_most]
        foreach value {0 1} {
            set groups {}
            set group {}
            foreach pin [lsort -integer -index 0 [dict get $pins $value]] {
                if {[llength $group] >= $group_most
                    || ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
                    lappend groups $group
                    set group {}
                }
                lappend group $pin
            }
            if {[llength $group] > 0} {
                lappend groups $group
            }
            lassign [ties_cell $value] master_name output
            set master [[ord::get_db] findMaster $master_name]
            foreach group $groups {
                set name "tie_[string map {. _} [$inst getName]]_${value}_$made"
                set tie [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_net"]
                [$tie findITerm $output] connect $net
                set x 0
                set y 0
                foreach pin $group {
                    set iterm [lindex $pin 2]
                    $iterm disconnect
                    $iterm connect $net
                    incr x [lindex $pin 0]
                    set y [lindex $pin 1]
                    incr taken
                }
                # Just outside the pin edge, beneath the middle of the run
                set x [expr {$x / [llength $group]}]
                if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                    set y [expr {[$box yMin] - [$master getHeight] * 2}]
                } else {
                    set y [expr {[$box yMax] + [$master getHeight]}]
                }
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set_dont_touch [sta::find_net [$net getName]]
                set_dont_touch [sta::find_instance [$tie getName]]
                incr made
            }
        }
    }
    # Tie cells that drive nothing now
    set dropped 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact [list [lindex [ties_cell 0] 0] [lindex [ties_cell 1] 0]] [[$inst getMaster] getName]] < 0} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                incr loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "flow: $taken constant SRAM pins on $made shared tie cells, $dropped unused tie cells removed"
    return $made
}
