name,figure,value
lsq,bench_drains_per_kcycle,1999
lsq,bench_fwd_latency_cycles,7
lsq,bench_searches_per_kcycle,980
lsq,cell_area_um2,10684.1
lsq,core_area_um2,23528.6
lsq,die_area_um2,24690.4
lsq,excepted_endpoints,152
lsq,exceptions,15
lsq,hold_slack_ns,0.00598
lsq,max_delays_ns,1.111
lsq,multicycles,3
lsq,period_ns,1.111
lsq,power_mw,44.103
lsq,setup_slack_ns,0.020699
lsq,synth_cells,69596
lsq,timed_endpoints,45464
lsq,wire_length_um,656873
