name,figure,value
lane-base,bench_latency_cycles,10
lane-base,bench_symbols_per_cycle,24
lane-base,cell_area_um2,7540.62
lane-base,core_area_um2,16407.1
lane-base,die_area_um2,16727.8
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.008048
lane-base,period_ns,0.9033
lane-base,power_mw,39.8065
lane-base,setup_slack_ns,0.006562
lane-base,synth_cells,50450
lane-base,timed_endpoints,24606
lane-base,wire_length_um,352649
