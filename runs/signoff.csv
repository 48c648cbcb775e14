name,figure,value
lsq,bench_drains_per_kcycle,1999
lsq,bench_fwd_latency_cycles,7
lsq,bench_searches_per_kcycle,980
lsq,cell_area_um2,11008
lsq,core_area_um2,24106
lsq,die_area_um2,25281.7
lsq,excepted_endpoints,146
lsq,exceptions,15
lsq,hold_slack_ns,0.008505
lsq,max_delays_ns,1.111
lsq,multicycles,3
lsq,period_ns,1.111
lsq,power_mw,45.3407
lsq,setup_slack_ns,0.027619
lsq,synth_cells,69278
lsq,timed_endpoints,45408
lsq,wire_length_um,638239
