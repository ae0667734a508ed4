name,figure,value
lsc,bench_commit_overhead_cycles,5
lsc,bench_decide_latency_cycles,5
lsc,bench_load_latency_cycles,5
lsc,bench_record_rate_pct,100
lsc,cell_area_um2,1.40041e+06
lsc,core_area_um2,4.44404e+06
lsc,die_area_um2,4.53856e+06
lsc,excepted_endpoints,4250
lsc,exceptions,10
lsc,hold_slack_ns,0.012728
lsc,max_delays_ns,7.5
lsc,period_ns,7.518
lsc,power_mw,111.189
lsc,setup_slack_ns,0.08638
lsc,synth_cells,60533
lsc,timed_endpoints,41395
lsc,wire_length_um,6.09383e+06
lsc_revb,bench_commit_overhead_cycles,5
lsc_revb,bench_decide_latency_cycles,5
lsc_revb,bench_load_latency_cycles,5
lsc_revb,bench_record_rate_pct,100
lsc_revb,cell_area_um2,1.40696e+06
lsc_revb,core_area_um2,4.44404e+06
lsc_revb,die_area_um2,4.53856e+06
lsc_revb,excepted_endpoints,4250
lsc_revb,exceptions,10
lsc_revb,hold_slack_ns,0.036088
lsc_revb,max_delays_ns,7.5
lsc_revb,period_ns,7.518
lsc_revb,power_mw,111.298
lsc_revb,setup_slack_ns,0.114915
lsc_revb,synth_cells,60533
lsc_revb,timed_endpoints,41395
lsc_revb,wire_length_um,6.0717e+06
