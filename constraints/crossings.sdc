# Clock-domain crossings and asynchronous inputs

# Collect the register interface's registers on one clock
proc bridge_registers {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match *u_apb_bridge* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Asynchronous resets
set reset_in [get_ports rst_n]
set preset_in [get_ports presetn]
set_input_delay {*}$on_clk -max [expr {$clk_period / 2}] $reset_in
set_input_delay {*}$on_clk -min 0.0 $reset_in
set_input_delay {*}$on_pclk -max [expr {$pclk_period / 2}] $preset_in
set_input_delay {*}$on_pclk -min 0.0 $preset_in

# The core reset is asserted asynchronously and released through its synchronizer, so it is bounded by one period instead of timed to an edge
set_max_delay $clk_period -ignore_clock_latency -from $reset_in
# The core reset has no hold relation to clk
set_false_path -hold -from $reset_in
# The register interface reset is asserted asynchronously and released through its synchronizer, so it is bounded by one period instead of timed to an edge
set_max_delay $pclk_period -ignore_clock_latency -from $preset_in
# The register interface reset has no hold relation to pclk
set_false_path -hold -from $preset_in

# Register interface crossings
set bridge_clk [bridge_registers clk]
set bridge_pclk [bridge_registers pclk]

# The request toggle and the held address and write data are sampled by clk through a two-stage synchronizer and after it, so they are bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $bridge_clk
# The same paths have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to $bridge_clk
# The acknowledge toggle, the held read data and the core reset state are sampled by pclk through two-stage synchronizers and after them, so they are bounded by one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to $bridge_pclk
# The same paths have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $bridge_pclk
