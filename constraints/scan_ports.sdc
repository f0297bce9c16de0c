# Scan ports

# Chains 0 to 6 shift on clk and chain 7 on pclk
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_pclk_in [get_ports {scan_in[7]}]
set scan_pclk_out [get_ports {scan_out[7]}]
set_input_delay {*}$on_clk -max $test_budget_clk $scan_clk_in
set_input_delay {*}$on_clk -min 0.0 $scan_clk_in
set_output_delay {*}$on_clk -max $test_budget_clk $scan_clk_out
set_output_delay {*}$on_clk -min 0.0 $scan_clk_out
set_input_delay {*}$on_pclk -max $test_budget_pclk $scan_pclk_in
set_input_delay {*}$on_pclk -min 0.0 $scan_pclk_in
set_output_delay {*}$on_pclk -max $test_budget_pclk $scan_pclk_out
set_output_delay {*}$on_pclk -min 0.0 $scan_pclk_out

# Test controls reach registers of both clocks
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$on_clk -max $test_budget_clk $test_in
set_input_delay {*}$on_clk -min 0.0 $test_in
set_input_delay {*}$on_pclk -max $test_budget_pclk -add_delay $test_in
set_input_delay {*}$on_pclk -min 0.0 -add_delay $test_in
