name,figure,value
lapua_toe,bench_bits_per_cycle,256
lapua_toe,bench_cycles_per_segment,2
lapua_toe,bench_latency_max,11
lapua_toe,bench_latency_min,11
lapua_toe,cell_area_um2,10293.2
lapua_toe,core_area_um2,42198.6
lapua_toe,die_area_um2,43465.3
lapua_toe,excepted_endpoints,1310
lapua_toe,exceptions,14
lapua_toe,hold_slack_ns,0.009195
lapua_toe,latency_spread,0
lapua_toe,max_delays_ns,1
lapua_toe,period_ns,1
lapua_toe,power_mw,78.6214
lapua_toe,setup_slack_ns,0.020192
lapua_toe,synth_cells,50780
lapua_toe,timed_endpoints,66924
lapua_toe,wire_length_um,796118
lapua_toe_eco,bench_bits_per_cycle,256
lapua_toe_eco,bench_cycles_per_segment,2
lapua_toe_eco,bench_latency_max,11
lapua_toe_eco,bench_latency_min,11
lapua_toe_eco,cell_area_um2,10349.7
lapua_toe_eco,core_area_um2,42198.6
lapua_toe_eco,die_area_um2,43465.3
lapua_toe_eco,excepted_endpoints,1310
lapua_toe_eco,exceptions,14
lapua_toe_eco,hold_slack_ns,0.009662
lapua_toe_eco,latency_spread,0
lapua_toe_eco,max_delays_ns,1
lapua_toe_eco,period_ns,1
lapua_toe_eco,power_mw,78.8138
lapua_toe_eco,setup_slack_ns,0.017383
lapua_toe_eco,synth_cells,50789
lapua_toe_eco,timed_endpoints,66932
lapua_toe_eco,wire_length_um,805929
lapua_toe_strip,bench_bits_per_cycle,256
lapua_toe_strip,bench_cycles_per_segment,2
lapua_toe_strip,bench_latency_max,11
lapua_toe_strip,bench_latency_min,11
lapua_toe_strip,cell_area_um2,10210.8
lapua_toe_strip,core_area_um2,39274.7
lapua_toe_strip,die_area_um2,40519.9
lapua_toe_strip,excepted_endpoints,1310
lapua_toe_strip,exceptions,14
lapua_toe_strip,hold_slack_ns,0.00885
lapua_toe_strip,latency_spread,0
lapua_toe_strip,max_delays_ns,1
lapua_toe_strip,period_ns,1
lapua_toe_strip,power_mw,78.5343
lapua_toe_strip,setup_slack_ns,0.054973
lapua_toe_strip,synth_cells,50780
lapua_toe_strip,timed_endpoints,66924
lapua_toe_strip,wire_length_um,772886
lapua_toe_strip_eco,bench_bits_per_cycle,256
lapua_toe_strip_eco,bench_cycles_per_segment,2
lapua_toe_strip_eco,bench_latency_max,11
lapua_toe_strip_eco,bench_latency_min,11
lapua_toe_strip_eco,cell_area_um2,10267.3
lapua_toe_strip_eco,core_area_um2,39274.7
lapua_toe_strip_eco,die_area_um2,40519.9
lapua_toe_strip_eco,excepted_endpoints,1310
lapua_toe_strip_eco,exceptions,14
lapua_toe_strip_eco,hold_slack_ns,0.00885
lapua_toe_strip_eco,latency_spread,0
lapua_toe_strip_eco,max_delays_ns,1
lapua_toe_strip_eco,period_ns,1
lapua_toe_strip_eco,power_mw,78.7309
lapua_toe_strip_eco,setup_slack_ns,0.055038
lapua_toe_strip_eco,synth_cells,50789
lapua_toe_strip_eco,timed_endpoints,66932
lapua_toe_strip_eco,wire_length_um,785229
