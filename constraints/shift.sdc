# Scan shift mode

set clk_period 40.0
set pclk_period 40.0
set test_budget_clk [expr {$clk_period / 2}]
set test_budget_pclk [expr {$pclk_period / 2}]
source constraints/clocks.sdc

# The tester holds test mode for the whole pattern, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# Functional ports on the tester, half the shift period outside
set clk_in [get_ports {fe_valid fe_i[*] fe_q[*] srch_delay_valid srch_finger[*] srch_delay[*] srch_slot sym_ready}]
set clk_out [get_ports {sym_valid sym_tag[*] sym_i[*] sym_q[*]}]
set pclk_in [get_ports {apb_sel apb_enable apb_write apb_addr[11] apb_addr[10] apb_addr[9] apb_addr[8] apb_addr[7] apb_addr[6] apb_addr[5] apb_addr[4] apb_addr[3] apb_addr[2] apb_wdata[*]}]
set pclk_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$on_clk -max $test_budget_clk $clk_in
set_input_delay {*}$on_clk -min 0.0 $clk_in
set_output_delay {*}$on_clk -max $test_budget_clk $clk_out
set_output_delay {*}$on_clk -min 0.0 $clk_out
set_input_delay {*}$on_pclk -max $test_budget_pclk $pclk_in
set_input_delay {*}$on_pclk -min 0.0 $pclk_in
set_output_delay {*}$on_pclk -max $test_budget_pclk $pclk_out
set_output_delay {*}$on_pclk -min 0.0 $pclk_out

# The two low address bits reach no register, so they count from the clock itself: once the tree is built, a reference pin would make each bit an endpoint of its own
set apb_unread [get_ports {apb_addr[0] apb_addr[1]}]
set_input_delay -clock pclk -max $test_budget_pclk $apb_unread
set_input_delay -clock pclk -min 0.0 $apb_unread

# Scan ports
source constraints/scan_ports.sdc

source constraints/crossings.sdc
