name,figure,value
cre,bench_lookup_rate_pct,100
cre,bench_victim_latency_max,5
cre,cell_area_um2,8683.98
cre,core_area_um2,41714.2
cre,die_area_um2,42662.2
cre,excepted_endpoints,80
cre,exceptions,18
cre,hold_slack_ns,0.00445
cre,max_delays_ns,19.928
cre,period_ns,1.176
cre,power_mw,65.2528
cre,setup_slack_ns,0.012837
cre,synth_cells,62118
cre,timed_endpoints,34140
cre,wire_length_um,565721
