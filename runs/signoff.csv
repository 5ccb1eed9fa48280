name,figure,value
pechora_ofdm,bench_symbol_cycles,372910
pechora_ofdm,cell_area_um2,827325
pechora_ofdm,core_area_um2,3.2847e+06
pechora_ofdm,die_area_um2,3.36427e+06
pechora_ofdm,excepted_endpoints,2394
pechora_ofdm,exceptions,20
pechora_ofdm,hold_slack_ns,0.066001
pechora_ofdm,max_delays_ns,48.695
pechora_ofdm,period_ns,8.695
pechora_ofdm,power_mw,66.5357
pechora_ofdm,setup_slack_ns,0.761564
pechora_ofdm,synth_cells,44639
pechora_ofdm,timed_endpoints,23883
pechora_ofdm,wire_length_um,2.95793e+06
