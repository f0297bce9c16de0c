# Scan chains of a routed block

source [file join [file dirname [info script]] setup.tcl]

flow_step "read the routed block"
flow_read_kit
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Follow a chain back through buffers, delay cells and inverters to a register output or a port. The
# repairs put such cells on some chain links, and a functional netlist must take none of them.
proc eco_chain_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] {} $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            flow_fail "chain net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            return [list inst [$inst getName] [[$driver getMTerm] getName] $inverted]
        }
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    flow_fail "chain net [$net getName] runs through more than 64 buffers"
}

flow_step "write the chain map"
set scan_data [dict get $cells_scan_pins scan_data]
set map [open $::env(ECO_SCAN_MAP) w]
set flops 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm $scan_data]
    if {$pin eq "NULL"} {
        continue
    }
    puts $map [list [$inst getName] {*}[eco_chain_source [$pin getNet]]]
    incr flops
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        puts $map [list port:[$bterm getName] {*}[eco_chain_source [$bterm getNet]]]
    }
}
close $map
puts "flow: $flops scan flops and their chain sources in $::env(ECO_SCAN_MAP)"
if {!$flops} {
    flow_fail "no scan flop in the routed block"
}
flow_step "done"
