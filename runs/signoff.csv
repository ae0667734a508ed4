name,figure,value
lsc,bench_commit_overhead_cycles,5
lsc,bench_decide_latency_cycles,5
lsc,bench_load_latency_cycles,5
lsc,bench_record_rate_pct,100
lsc,cell_area_um2,1.38864e+06
lsc,core_area_um2,4.43076e+06
lsc,die_area_um2,4.52517e+06
lsc,excepted_endpoints,4246
lsc,exceptions,10
lsc,hold_slack_ns,0.066908
lsc,max_delays_ns,7.5
lsc,period_ns,7.518
lsc,power_mw,110.6
lsc,setup_slack_ns,0.012553
lsc,synth_cells,59804
lsc,timed_endpoints,41343
lsc,wire_length_um,6.09116e+06
