name,figure,value
lapua_toe,bench_bits_per_cycle,256
lapua_toe,bench_cycles_per_segment,2
lapua_toe,bench_latency_max,11
lapua_toe,bench_latency_min,11
lapua_toe,cell_area_um2,10259.1
lapua_toe,core_area_um2,42198.6
lapua_toe,die_area_um2,43465.3
lapua_toe,excepted_endpoints,1310
lapua_toe,exceptions,13
lapua_toe,hold_slack_ns,0.009097
lapua_toe,latency_spread,0
lapua_toe,max_delays_ns,1
lapua_toe,period_ns,1
lapua_toe,power_mw,78.6987
lapua_toe,setup_slack_ns,0.048196
lapua_toe,synth_cells,49574
lapua_toe,timed_endpoints,66880
lapua_toe,wire_length_um,789992
