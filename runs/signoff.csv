name,figure,value
swd,bench_act_latency_cycles,3
swd,bench_model_pairs_per_kcycle,15568.7
swd,bench_nz_latency_cycles,5
swd,bench_pairs_per_kcycle,15553.9
swd,cell_area_um2,10731.1
swd,core_area_um2,28340
swd,die_area_um2,29078.4
swd,excepted_endpoints,856
swd,exceptions,16
swd,hold_slack_ns,0.004881
swd,max_delays_ns,6.0802
swd,period_ns,0.9434
swd,power_mw,93.7856
swd,setup_slack_ns,0.023546
swd,synth_cells,74104
swd,throughput_vs_model,0.99905
swd,timed_endpoints,54171
swd,wire_length_um,519964
