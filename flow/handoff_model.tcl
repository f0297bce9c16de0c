# Timing model at one corner

source [file join [file dirname [info script]] handoff.tcl]

set corner $::env(VIEWS_CORNER)

# Read one corner alone, since with several loaded every model takes the slow corner's clock-to-output
flow_step "read the routed block at $corner"
flow_read_kit
views_read_corner $corner
read_db $views_db

# Drop the ports' driving cells, which the model would count into every arc
flow_step "copy the functional constraints without driving cells"
set source [open [views_file _func.sdc]]
set copy_path $views_scratch/func_${corner}.sdc
set copy [open $copy_path w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    flow_fail "the functional constraints hold no set_driving_cell line to drop"
}
puts "flow: dropped $dropped set_driving_cell lines"
read_sdc $copy_path
read_spef [views_file _$corner.spef]
puts [format "flow: %s setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

flow_step "write the timing model"
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top [views_file _$corner.lib]
flow_step "done"
