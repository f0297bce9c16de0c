# Patched netlist with the routed block's scan chains

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

flow_step "read the patched synthesis netlist"
flow_read_kit
flow_read_liberty
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $design_top
set block [ord::get_db_block]

flow_step "swap the flops for scan flops"
scan_swap

flow_step "stitch the chains as the routed block has them"
set sources {}
set file [open $::env(ECO_SCAN_MAP)]
while {[gets $file line] >= 0} {
    dict set sources [lindex $line 0] [lrange $line 1 end]
}
close $file

# Net of a chain source. A register that the patch removed is bridged to its own source.
proc eco_source_net {sources source} {
    set block [ord::get_db_block]
    while 1 {
        lassign $source kind name pin inverted
        if {$inverted} {
            flow_fail "chain source $name is inverted, which the patched netlist can't copy"
        }
        if {$kind eq "port"} {
            return [scan_port_net $name]
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_chain"]
                $iterm connect $net
            }
            return $net
        }
        if {![dict exists $sources $name]} {
            flow_fail "chain source $name is neither in the patched netlist nor on a chain"
        }
        puts "flow: chain source $name is gone, bridged to its own source"
        set source [dict get $sources $name]
    }
}

set scan_data [dict get $cells_scan_pins scan_data]
set stitched 0
set unchained {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm $scan_data]
    if {$pin eq "NULL"} {
        continue
    }
    if {![dict exists $sources [$inst getName]]} {
        lappend unchained [$inst getName]
        continue
    }
    $pin connect [eco_source_net $sources [dict get $sources [$inst getName]]]
    incr stitched
}
dict for {name source} $sources {
    if {![string match port:* $name]} {
        continue
    }
    set bterm [$block findBTerm [string range $name 5 end]]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    $bterm connect [eco_source_net $sources $source]
}
puts "flow: $stitched scan flops stitched, [llength $unchained] new registers off the chains"
foreach name $unchained {
    puts "flow: not on a chain: $name"
}
if {[llength $unchained]} {
    flow_fail "the patch adds registers, which need a place on a chain"
}

flow_step "write the patched netlist"
write_verilog $::env(ECO_NETLIST)
flow_step "done"
