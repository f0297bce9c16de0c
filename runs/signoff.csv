name,figure,value
ovsf_rake-base,bench_block_cycles,3886
ovsf_rake-base,bench_dropped_symbols,0
ovsf_rake-base,cell_area_um2,607178
ovsf_rake-base,core_area_um2,3.51213e+06
ovsf_rake-base,die_area_um2,3.59477e+06
ovsf_rake-base,excepted_endpoints,3014
ovsf_rake-base,exceptions,12
ovsf_rake-base,hold_slack_ns,0.029596
ovsf_rake-base,max_delays_ns,73.138
ovsf_rake-base,period_ns,8.138
ovsf_rake-base,power_mw,16.2718
ovsf_rake-base,setup_slack_ns,1.00172
ovsf_rake-base,synth_cells,34114
ovsf_rake-base,timed_endpoints,21104
ovsf_rake-base,wire_length_um,2.2894e+06
