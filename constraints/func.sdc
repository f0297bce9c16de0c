# Functional mode

set clk_period 8.138
set pclk_period 25.0
set test_budget_clk [expr {$clk_period / 2}]
set test_budget_pclk [expr {$pclk_period / 2}]
source constraints/clocks.sdc

# The test controls are tied off on the board in mission mode, so the scan multiplexers and the reset bypass stay out of these paths
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# Front end
set fe_in [get_ports {fe_valid fe_i[*] fe_q[*]}]
set_input_delay {*}$on_clk -max 3.3 $fe_in
set_input_delay {*}$on_clk -min 0.0 $fe_in

# Path searcher
set srch_in [get_ports {srch_delay_valid srch_finger[*] srch_delay[*] srch_slot}]
set_input_delay {*}$on_clk -max 2.9 $srch_in
set_input_delay {*}$on_clk -min 0.0 $srch_in

# Symbol output
set sym_in [get_ports sym_ready]
set sym_out [get_ports {sym_valid sym_tag[*] sym_i[*] sym_q[*]}]
set_input_delay {*}$on_clk -max 4.4 $sym_in
set_input_delay {*}$on_clk -min 0.0 $sym_in
set_output_delay {*}$on_clk -max 4.4 $sym_out
set_output_delay {*}$on_clk -min 0.0 $sym_out

# Register interface
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[11] apb_addr[10] apb_addr[9] apb_addr[8] apb_addr[7] apb_addr[6] apb_addr[5] apb_addr[4] apb_addr[3] apb_addr[2] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$on_pclk -max 12.5 $apb_in
set_input_delay {*}$on_pclk -min 0.0 $apb_in
set_output_delay {*}$on_pclk -max 12.5 $apb_out
set_output_delay {*}$on_pclk -min 0.0 $apb_out

# The two low address bits reach no register, so they count from the clock itself: once the tree is built, a reference pin would make each bit an endpoint of its own
set apb_unread [get_ports {apb_addr[0] apb_addr[1]}]
set_input_delay -clock pclk -max 12.5 $apb_unread
set_input_delay -clock pclk -min 0.0 $apb_unread

# Scan ports
source constraints/scan_ports.sdc

source constraints/crossings.sdc
