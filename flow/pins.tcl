# Pins

set pin_length 1.0
set pin_width 0.3

# List the ports that match the patterns, buses in bit order
proc pins_named {args} {
    set found {}
    foreach pattern $args {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            flow_fail "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $group]
    }
    return $found
}

# Spread pins along a horizontal edge, Metal2 pins reaching up or down from it
proc pins_along_x {names x_from pitch y side} {
    global pin_length pin_width
    set offset [expr {$side eq "up" ? $pin_length / 2 : -$pin_length / 2}]
    set x $x_from
    foreach name $names {
        set x_track [outline_snap $x 0.48]
        place_pin -pin_name $name -layer Metal2 -location [list $x_track [expr {$y + $offset}]] \
            -pin_size [list $pin_width $pin_length]
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Spread pins along a vertical edge, Metal3 pins reaching right or left from it
proc pins_along_y {names y_from pitch x side} {
    global pin_length pin_width
    set offset [expr {$side eq "right" ? $pin_length / 2 : -$pin_length / 2}]
    set y $y_from
    foreach name $names {
        set y_track [outline_snap $y 0.42]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$x + $offset}] $y_track] \
            -pin_size [list $pin_length $pin_width]
        set y [expr {$y + $pitch}]
    }
    return $y
}

# Centre a group of pins on a point
proc pins_start {center count pitch} {
    expr {$center - ($count - 1) * $pitch / 2.0}
}

# Place every pin on the side of the unit that it serves
proc pins_place {outline} {
    lassign [dict get $outline die] die_lx die_ly die_ux die_uy
    set notch_x [dict get $outline notch_x]
    set notch_y [dict get $outline notch_y]

    # Samples on the west edge beside the delay line
    set front_end [pins_named fe_valid fe_i* fe_q*]
    lassign [dict get $outline delay_band] delay_low delay_high
    set pitch 4.2
    set center [expr {($delay_low + $delay_high) / 2}]
    pins_along_y $front_end [pins_start $center [llength $front_end] $pitch] $pitch $die_lx right

    # Searcher delays on the notch's west-facing edge, beside the fingers
    set searcher [pins_named srch_delay_valid {srch_finger\[*} {srch_delay\[*}]
    lassign [dict get $outline band] band_low band_high
    set center [expr {max(($band_low + $band_high) / 2, $notch_y + 20 + [llength $searcher] * $pitch / 2)}]
    pins_along_y $searcher [pins_start $center [llength $searcher] $pitch] $pitch $notch_x left

    # Slot strobe on the notch's south-facing edge
    pins_along_x [pins_named srch_slot] [expr {$notch_x + 20}] 4.8 $notch_y down

    # Core clock at the lane channel's mouth
    pins_along_x [pins_named clk] [dict get $outline lane_mouth] 4.8 $die_ly up

    # Test, symbol output and register interface along the south edge under the notch
    set south [pins_named rst_n test_mode scan_en scan_in* scan_out* \
        sym_ready sym_valid sym_tag* sym_i* sym_q* \
        presetn pclk apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_ready apb_slverr apb_rdata*]
    set x_from [expr {$notch_x + 20}]
    set pitch [expr {floor(($die_ux - 20 - $x_from) / [llength $south] / 0.48) * 0.48}]
    if {$pitch < 0.96} {
        flow_fail "the south edge under the notch has no room for [llength $south] pins"
    }
    pins_along_x $south $x_from $pitch $die_ly up
    puts "flow: [llength $south] pins on the south edge at a pitch of $pitch um"

    # Every port has its place
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            flow_fail "port [$bterm getName] has no place"
        }
    }
}
