name,figure,value
lsq,bench_drains_per_kcycle,1999
lsq,bench_fwd_latency_cycles,7
lsq,bench_searches_per_kcycle,980
lsq,cell_area_um2,10618.4
lsq,core_area_um2,23242.6
lsq,die_area_um2,24397.3
lsq,excepted_endpoints,146
lsq,exceptions,15
lsq,hold_slack_ns,0.005114
lsq,max_delays_ns,1.111
lsq,multicycles,3
lsq,period_ns,1.111
lsq,power_mw,43.9364
lsq,setup_slack_ns,0.025564
lsq,synth_cells,69665
lsq,timed_endpoints,45408
lsq,wire_length_um,637329
