name,figure,value
ovsf_rake-base,bench_block_cycles,4651
ovsf_rake-base,bench_dropped_symbols,0
ovsf_rake-base,cell_area_um2,602847
ovsf_rake-base,core_area_um2,3.4982e+06
ovsf_rake-base,die_area_um2,3.58069e+06
ovsf_rake-base,excepted_endpoints,3136
ovsf_rake-base,exceptions,12
ovsf_rake-base,hold_slack_ns,0.052114
ovsf_rake-base,max_delays_ns,73.138
ovsf_rake-base,period_ns,8.138
ovsf_rake-base,power_mw,16.2544
ovsf_rake-base,setup_slack_ns,0.643159
ovsf_rake-base,synth_cells,34893
ovsf_rake-base,timed_endpoints,21566
ovsf_rake-base,wire_length_um,2.24076e+06
ovsf_rake-base4,bench_block_cycles,4651
ovsf_rake-base4,bench_dropped_symbols,0
ovsf_rake-base4,cell_area_um2,665134
ovsf_rake-base4,core_area_um2,3.4982e+06
ovsf_rake-base4,die_area_um2,3.58069e+06
ovsf_rake-base4,excepted_endpoints,3208
ovsf_rake-base4,exceptions,12
ovsf_rake-base4,hold_slack_ns,0.047322
ovsf_rake-base4,max_delays_ns,73.138
ovsf_rake-base4,period_ns,8.138
ovsf_rake-base4,power_mw,18.0072
ovsf_rake-base4,setup_slack_ns,0.581475
ovsf_rake-base4,synth_cells,38031
ovsf_rake-base4,timed_endpoints,23890
ovsf_rake-base4,wire_length_um,2.58804e+06
ovsf_rake-sttd,bench_block_cycles,4651
ovsf_rake-sttd,bench_dropped_symbols,0
ovsf_rake-sttd,cell_area_um2,766784
ovsf_rake-sttd,core_area_um2,3.4982e+06
ovsf_rake-sttd,die_area_um2,3.58069e+06
ovsf_rake-sttd,excepted_endpoints,3658
ovsf_rake-sttd,exceptions,12
ovsf_rake-sttd,hold_slack_ns,0.031032
ovsf_rake-sttd,max_delays_ns,73.138
ovsf_rake-sttd,period_ns,8.138
ovsf_rake-sttd,power_mw,17.3237
ovsf_rake-sttd,setup_slack_ns,0.473555
ovsf_rake-sttd,synth_cells,42295
ovsf_rake-sttd,timed_endpoints,27414
ovsf_rake-sttd,wire_length_um,3.25574e+06
ovsf_rake-sttd4,bench_block_cycles,4651
ovsf_rake-sttd4,bench_dropped_symbols,0
ovsf_rake-sttd4,cell_area_um2,899781
ovsf_rake-sttd4,core_area_um2,3.4982e+06
ovsf_rake-sttd4,die_area_um2,3.58069e+06
ovsf_rake-sttd4,excepted_endpoints,3732
ovsf_rake-sttd4,exceptions,12
ovsf_rake-sttd4,hold_slack_ns,0.021104
ovsf_rake-sttd4,max_delays_ns,73.138
ovsf_rake-sttd4,period_ns,8.138
ovsf_rake-sttd4,power_mw,19.6763
ovsf_rake-sttd4,setup_slack_ns,0.337826
ovsf_rake-sttd4,synth_cells,50094
ovsf_rake-sttd4,timed_endpoints,31116
ovsf_rake-sttd4,wire_length_um,3.71933e+06
ovsf_rake_eco-base,bench_block_cycles,4651
ovsf_rake_eco-base,bench_dropped_symbols,0
ovsf_rake_eco-base,cell_area_um2,595501
ovsf_rake_eco-base,core_area_um2,3.4982e+06
ovsf_rake_eco-base,die_area_um2,3.58069e+06
ovsf_rake_eco-base,excepted_endpoints,3128
ovsf_rake_eco-base,exceptions,12
ovsf_rake_eco-base,hold_slack_ns,0.057289
ovsf_rake_eco-base,max_delays_ns,73.138
ovsf_rake_eco-base,period_ns,8.138
ovsf_rake_eco-base,power_mw,16.0717
ovsf_rake_eco-base,setup_slack_ns,0.605762
ovsf_rake_eco-base,synth_cells,34444
ovsf_rake_eco-base,timed_endpoints,21414
ovsf_rake_eco-base,wire_length_um,2.33885e+06
ovsf_rake_eco-sttd,bench_block_cycles,4651
ovsf_rake_eco-sttd,bench_dropped_symbols,0
ovsf_rake_eco-sttd,cell_area_um2,756661
ovsf_rake_eco-sttd,core_area_um2,3.4982e+06
ovsf_rake_eco-sttd,die_area_um2,3.58069e+06
ovsf_rake_eco-sttd,excepted_endpoints,3650
ovsf_rake_eco-sttd,exceptions,12
ovsf_rake_eco-sttd,hold_slack_ns,0.034313
ovsf_rake_eco-sttd,max_delays_ns,73.138
ovsf_rake_eco-sttd,period_ns,8.138
ovsf_rake_eco-sttd,power_mw,16.7679
ovsf_rake_eco-sttd,setup_slack_ns,0.201942
ovsf_rake_eco-sttd,synth_cells,42048
ovsf_rake_eco-sttd,timed_endpoints,27262
ovsf_rake_eco-sttd,wire_length_um,3.26028e+06
