# Clock trunk, branches and SRAM taps

set trunk_cell sg13g2_buf_16
set trunk_head_cell sg13g2_buf_8
set trunk_pad_cell sg13g2_buf_2
set trunk_leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_sink_cell sg13g2_buf_4
set trunk_fanout_most 8
set trunk_stage_length 400.0

# Box of one macro instance in microns
proc trunk_macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
        }
    }
    flow_fail "no macro matches $pattern"
}

# Lay out the trunk from the strips, as name, parent, x and y
proc trunk_nodes {} {
    global outline_core outline_notch_x outline_notch_y outline_lane_mouth outline_band macro_halo
    lassign $outline_core lx ly ux uy
    lassign [trunk_macro_box *work0*] w0_lx w0_ly w0_ux w0_uy
    lassign [trunk_macro_box *work1*] w1_lx w1_ly w1_ux w1_uy
    lassign [trunk_macro_box *work2*] w2_lx w2_ly w2_ux w2_uy
    lassign $outline_band band_low band_high

    set lane_y [expr {($w0_uy + $w2_ly) / 2}]
    set west_x [expr {($w0_lx + $w0_ux) / 2}]
    set east_x [expr {($w1_lx + $w1_ux) / 2}]
    set bend_x [expr {($w1_ux + $macro_halo + $outline_notch_x) / 2}]
    set bend_y [expr {($w2_uy + $outline_notch_y) / 2}]
    set band_y [expr {($band_low + $band_high) / 2}]
    set combiner_x [expr {($outline_notch_x + $ux) / 2}]
    set combiner_y [expr {($ly + $w0_uy) / 2}]

    # Mouth, lane channel both ways, up the bend into the band, east into the combiner region.
    # The bend is fed straight from the mouth, a trunk stage ahead of the lane channel's east node.
    list \
        [list mouth {} $outline_lane_mouth $lane_y] \
        [list lane_west mouth $west_x $lane_y] \
        [list lane_east mouth $east_x $lane_y] \
        [list bend_low mouth $bend_x $lane_y] \
        [list bend_mid bend_low $bend_x $bend_y] \
        [list bend_high bend_mid $bend_x $band_y] \
        [list band_east bend_high $east_x $band_y] \
        [list band_west band_east $west_x $band_y] \
        [list combiner bend_low $combiner_x $lane_y] \
        [list combiner_south combiner $combiner_x $combiner_y]
}

# Make a buffer at x y between two nets
proc trunk_buffer {name cell x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Take every load off the clock port's net, SRAM clock pins apart
proc trunk_detach {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set srams {}
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend srams $iterm
        } elseif {[string match *gcp* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
        $iterm disconnect
    }
    puts "flow: $port feeds [llength $srams] SRAMs, [llength $gates] clock gates and [llength $registers] registers"
    dict create srams $srams gates $gates registers $registers
}

# Build the trunk buffers from the clock port, kept as built by later steps
proc trunk_build {port nodes} {
    global trunk_cell
    set block [ord::get_db_block]
    set nets [dict create {} [[$block findBTerm $port] getNet]]
    foreach node $nodes {
        lassign $node name parent x y
        set net [trunk_net "${port}_trunk_$name"]
        trunk_buffer "${port}_trunk_${name}_buffer" $trunk_cell $x $y [dict get $nets $parent] $net
        set_dont_touch "${port}_trunk_${name}_buffer"
        dict set nets $name $net
        puts [format "flow: trunk %-16s at %7.1f %7.1f from %s" $name $x $y [expr {$parent eq "" ? $port : $parent}]]
    }
    dict remove $nets {}
}

# Region of the L that a point lies in: the lane channel, the band above pair B, the east,
# or the bend between them, whose nodes serve every region
proc trunk_region {x y} {
    global outline_notch_x
    lassign [trunk_macro_box *work3*] w3_lx w3_ly w3_ux w3_uy
    if {$x > $w3_ux && $x < $outline_notch_x} {
        return bend
    }
    if {$x > $w3_ux} {
        return east
    }
    expr {$y < ($w3_ly + $w3_uy) / 2 ? "lane" : "band"}
}

# Trunk stages from the port to a node
proc trunk_depth {nodes name} {
    set depth 0
    while {$name ne ""} {
        incr depth
        foreach node $nodes {
            if {[lindex $node 0] eq $name} {
                set name [lindex $node 1]
                break
            }
        }
    }
    return $depth
}

# Trunk node that reaches a pin soonest: for a clock gate a stage counts as a length of wire,
# and a node in another region of the L counts only when its own has none
proc trunk_nearest {nodes iterm {stage 0.0}} {
    lassign [$iterm getAvgXY] found x y
    set x [flow_um $x]
    set y [flow_um $y]
    set region [trunk_region $x $y]
    set best ""
    set best_cost 1e30
    foreach node $nodes {
        lassign $node name parent node_x node_y
        set cost [expr {abs($x - $node_x) + abs($y - $node_y) + $stage * [trunk_depth $nodes $name]}]
        if {[trunk_region $node_x $node_y] ni [list $region bend]} {
            set cost [expr {$cost + 1e6}]
        }
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    return $best
}

# Hang pins of one kind on a head buffer at their nearest trunk node; returns the heads' nets,
# each named as its buffer without the suffix _buffer
proc trunk_heads {port nodes nets kind iterms {stage 0.0}} {
    global trunk_head_cell
    set groups {}
    foreach iterm $iterms {
        dict lappend groups [trunk_nearest $nodes $iterm $stage] $iterm
    }
    set heads {}
    foreach node $nodes {
        lassign $node name parent x y
        if {![dict exists $groups $name]} {
            continue
        }
        set head "${port}_${kind}_$name"
        set net [trunk_net $head]
        trunk_buffer ${head}_buffer $trunk_head_cell $x [expr {$y + 3.78}] [dict get $nets $name] $net
        foreach iterm [dict get $groups $name] {
            $iterm connect $net
        }
        lappend heads $head
        puts [format "flow: %-28s %5d pins" $head [llength [dict get $groups $name]]]
    }
    return $heads
}

# Tap each SRAM clock pin straight from its nearest trunk node
proc trunk_tap_srams {nodes nets iterms} {
    foreach iterm $iterms {
        set name [trunk_nearest $nodes $iterm]
        $iterm connect [dict get $nets $name]
        puts [format "flow: %-28s tapped at %s" [[$iterm getInst] getName] $name]
    }
}

# Nets driven by the clock gates
proc trunk_gated_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# Rising arrival of the clock at a pin, late or early, in ns
proc trunk_arrival {pin {min_max max}} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        return ""
    }
    sta::time_sta_ui [$path arrival]
}

# The buffer or gate whose input drives a net, or NULL at a port
proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc trunk_clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Group the register clock pins by the feed that they hang from, a head or a clock gate
proc trunk_feeds {head_nets} {
    set heads [lmap net $head_nets {string cat $net _buffer}]
    set feeds {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set net [[trunk_clock_input $inst] getNet]
        for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
            set driver [trunk_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            if {[$driver getName] in $heads || [string match *gcp* [[$driver getMaster] getName]]} {
                dict lappend feeds [$driver getName] $pin
                break
            }
            set net [[trunk_clock_input $driver] getNet]
        }
    }
    return $feeds
}

proc trunk_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late arrival of each feed's registers
proc trunk_feed_latency {feeds} {
    set latency {}
    dict for {feed pins} $feeds {
        set arrivals {}
        foreach pin $pins {
            set arrival [trunk_arrival $pin]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals]} {
            dict set latency $feed [trunk_mean $arrivals]
        }
    }
    return $latency
}

# Put pad buffers in front of a feed's clock input
proc trunk_pad {feed count} {
    global trunk_pad_cell
    set block [ord::get_db_block]
    set inst [$block findInst $feed]
    set input [trunk_clock_input $inst]
    lassign [$input getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        set name [string map {\\ {} [ _ ] _ . _} [string map {_buffer {}} $feed]]
        insert_buffer -buffer_cell $trunk_pad_cell -load_pins [list [get_full_name [sta::db_to_sta_pin $input]]] \
            -location [list [flow_um $x] [flow_um $y]] -buffer_name "${name}_pad" -net_name "${name}_padded"
        set input [trunk_clock_input [trunk_driver [$input getNet]]]
    }
}

# Worst clock slew at a pin over the loaded corners, in ns
proc trunk_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Size the advance of the SRAM clocks from the SRAM hold at the slow corner: the library's hold at
# the measured clock slew, plus the hold uncertainty and margin, less the shortest launch into a pin
proc trunk_advance {srams} {
    global cts_advance_least cts_hold_margin cts_hold_uncertainty
    set hold_most 0.0
    set launch_least 1e30
    set slew_most 0.0
    foreach iterm $srams {
        set inst [[$iterm getInst] getName]
        set clock_pin [get_pins $inst/A_CLK]
        set slew [trunk_slew $clock_pin]
        set slew_most [expr {max($slew_most, $slew)}]
        puts [format "flow: %-28s clock at %.3f ns, slew %.3f ns" $inst [trunk_arrival $clock_pin] $slew]
        set ends [find_timing_paths -path_delay min -scenes slow -to [get_pins "$inst/A_DIN* $inst/A_ADDR*"] \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            set clock [get_pins -quiet [get_full_name [$start instance]]/CLK]
            if {$clock eq ""} {
                continue
            }
            set hold [sta::time_sta_ui [$end margin]]
            set launch [expr {[sta::time_sta_ui [$end data_arrival_time]] - [trunk_arrival $clock min]}]
            set hold_most [expr {max($hold_most, $hold)}]
            set launch_least [expr {min($launch_least, $launch)}]
        }
    }
    if {$launch_least > 1e29} {
        flow_fail "no hold check reaches an SRAM data-in or address pin"
    }
    set sized [expr {$hold_most + $cts_hold_uncertainty + $cts_hold_margin - $launch_least}]
    set advance [expr {max($cts_advance_least, $sized)}]
    puts [format "flow: SRAM clock slew %.3f ns, hold %.3f ns, shortest launch %.3f ns, advance %.3f ns (sized %.3f, least %.3f)" \
        $slew_most $hold_most $launch_least $advance $sized $cts_advance_least]
    return $advance
}

# Pad every feed up to one latency: the latest feed's, or the SRAM taps' plus the advance.
# The target is set once, so that a pad too many does not raise it round after round.
proc trunk_balance {heads srams advance} {
    global cts_pad_step cts_balance_rounds
    set feeds [trunk_feeds $heads]
    set step $cts_pad_step
    set latency [trunk_feed_latency $feeds]
    foreach {feed value} [lsort -stride 2 -index 1 -real -decreasing $latency] {
        puts [format "flow: feed %-48s %5d registers at %.3f ns" $feed [llength [dict get $feeds $feed]] $value]
    }
    set target [tcl::mathfunc::max {*}[dict values $latency]]
    foreach iterm $srams {
        set inst [[$iterm getInst] getName]
        set target [expr {max($target, [trunk_arrival [get_pins $inst/A_CLK]] + $advance)}]
    }
    for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
        set padded 0
        set gains {}
        dict for {feed value} $latency {
            set count [expr {int(round(($target - $value) / $step))}]
            if {$count > 0} {
                trunk_pad $feed $count
                incr padded $count
                lappend gains $feed $count $value
            }
        }
        puts [format "flow: round %d, feeds %.3f to %.3f ns, target %.3f ns, %d pads of %.3f ns" \
            $round [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]] \
            $target $padded $step]
        if {!$padded} {
            break
        }
        detailed_placement
        estimate_parasitics -placement

        # Learn the pad delay from what this round gained
        set moved {}
        set latency [trunk_feed_latency $feeds]
        foreach {feed count value} $gains {
            lappend moved [expr {([dict get $latency $feed] - $value) / $count}]
        }
        set step [expr {max(0.02, [trunk_mean $moved])}]
    }
    set latency [trunk_feed_latency $feeds]
    puts [format "flow: feeds end at %.3f to %.3f ns against %.3f ns" \
        [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]] $target]
}

# Split every clock net that drives more than the fanout limit into groups under new buffers;
# the tree builder leaves a net of ten loads or fewer as it is
proc trunk_split_fanout {port_nets} {
    global trunk_fanout_most trunk_head_cell
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [trunk_driver $net]
        if {$driver eq "NULL"} {
            # The tree builder can hang a small clock's leaf buffers straight on its port
            if {[$net getName] ni $port_nets} {
                continue
            }
        } elseif {[$net getSigType] ne "CLOCK" && ![string match *gcp* [[$driver getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $trunk_fanout_most} {
            continue
        }
        set name [string map {\\ {} [ _ ] _ . _} [$net getName]]
        foreach group [scan_clusters $loads $trunk_fanout_most] {
            set x 0
            set y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set pins [lmap iterm $group {get_full_name [sta::db_to_sta_pin $iterm]}]
            insert_buffer -buffer_cell $trunk_head_cell -load_pins $pins -buffer_name "${name}_split" -net_name "${name}_group" \
                -location [list [flow_um [expr {$x / [llength $group]}]] [flow_um [expr {$y / [llength $group]}]]]
        }
        puts "flow: [$net getName] drove [llength $loads] pins and now drives groups of $trunk_fanout_most at most"
        incr split
    }
    puts "flow: $split clock nets split for fanout"
}

# Keep the trunk's nets as they are through the repairs
proc trunk_freeze {nets} {
    foreach net [dict values $nets] {
        set_dont_touch [$net getName]
    }
}
