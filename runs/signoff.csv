name,figure,value
lsc,bench_commit_overhead_cycles,5
lsc,bench_decide_latency_cycles,5
lsc,bench_load_latency_cycles,5
lsc,bench_record_rate_pct,100
lsc,cell_area_um2,1.38048e+06
lsc,core_area_um2,4.47866e+06
lsc,die_area_um2,4.57353e+06
lsc,excepted_endpoints,4166
lsc,exceptions,10
lsc,hold_slack_ns,-0.12747
lsc,max_delays_ns,7.5
lsc,period_ns,7.518
lsc,power_mw,110.148
lsc,setup_slack_ns,-1.18444
lsc,synth_cells,61605
lsc,timed_endpoints,41143
lsc,wire_length_um,6.29708e+06
