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
cre_eco1,bench_lookup_rate_pct,100
cre_eco1,bench_victim_latency_max,5
cre_eco1,cell_area_um2,8926.24
cre_eco1,core_area_um2,41714.2
cre_eco1,die_area_um2,42662.2
cre_eco1,excepted_endpoints,80
cre_eco1,exceptions,18
cre_eco1,hold_slack_ns,0.004923
cre_eco1,max_delays_ns,19.928
cre_eco1,period_ns,1.176
cre_eco1,power_mw,65.555
cre_eco1,setup_slack_ns,0.015662
cre_eco1,synth_cells,63262
cre_eco1,timed_endpoints,34644
cre_eco1,wire_length_um,587244
