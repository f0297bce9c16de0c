name,figure,value
ovsf_rake-base,bench_block_cycles,3886
ovsf_rake-base,bench_dropped_symbols,0
ovsf_rake-base,cell_area_um2,604121
ovsf_rake-base,core_area_um2,3.4982e+06
ovsf_rake-base,die_area_um2,3.58069e+06
ovsf_rake-base,excepted_endpoints,3016
ovsf_rake-base,exceptions,12
ovsf_rake-base,hold_slack_ns,0.045709
ovsf_rake-base,max_delays_ns,73.138
ovsf_rake-base,period_ns,8.138
ovsf_rake-base,power_mw,15.8025
ovsf_rake-base,setup_slack_ns,0.760325
ovsf_rake-base,synth_cells,34050
ovsf_rake-base,timed_endpoints,21110
ovsf_rake-base,wire_length_um,2.30067e+06
