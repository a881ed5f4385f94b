name,figure,value
lane-base,bench_latency_cycles,10
lane-base,bench_symbols_per_cycle,24
lane-base,cell_area_um2,7671.65
lane-base,core_area_um2,16407.1
lane-base,die_area_um2,16727.8
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.010328
lane-base,period_ns,0.9033
lane-base,power_mw,39.7782
lane-base,setup_slack_ns,0.014176
lane-base,synth_cells,50869
lane-base,timed_endpoints,24625
lane-base,wire_length_um,343257
lane-final,bench_latency_cycles,11
lane-final,bench_symbols_per_cycle,24
lane-final,cell_area_um2,8217.93
lane-final,core_area_um2,16407.1
lane-final,die_area_um2,16727.8
lane-final,excepted_endpoints,0
lane-final,exceptions,2
lane-final,hold_slack_ns,0.010008
lane-final,period_ns,0.9033
lane-final,power_mw,41.5699
lane-final,setup_slack_ns,0.009362
lane-final,synth_cells,55086
lane-final,timed_endpoints,25763
lane-final,wire_length_um,369073
top-base,bench_latency_cycles,10
top-base,bench_symbols_per_cycle,192
top-base,cell_area_um2,3914.7
top-base,core_area_um2,182798
top-base,die_area_um2,183841
top-base,excepted_endpoints,8
top-base,exceptions,6
top-base,hold_slack_ns,0.008572
top-base,max_delays_ns,0.9033
top-base,period_ns,0.9033
top-base,power_mw,326.342
top-base,setup_slack_ns,0.012571
top-base,synth_cells,16946
top-base,timed_endpoints,18257
top-base,wire_length_um,334102
top-final,bench_latency_cycles,11
top-final,bench_symbols_per_cycle,192
top-final,cell_area_um2,4013.04
top-final,core_area_um2,182798
top-final,die_area_um2,183841
top-final,excepted_endpoints,8
top-final,exceptions,6
top-final,hold_slack_ns,0.009489
top-final,max_delays_ns,0.9033
top-final,period_ns,0.9033
top-final,power_mw,340.936
top-final,setup_slack_ns,0.020417
top-final,synth_cells,16924
top-final,timed_endpoints,18305
top-final,wire_length_um,335052
