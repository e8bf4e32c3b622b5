name,figure,value
asmara_mbrx,bench_dropped_samples,0
asmara_mbrx,bench_sample_rate_ksps,30001.3
asmara_mbrx,bench_workload_end_ns,1.67424e+06
asmara_mbrx,bench_workload_start_ns,5579
asmara_mbrx,cell_area_um2,925892
asmara_mbrx,core_area_um2,3.55817e+06
asmara_mbrx,die_area_um2,6.58949e+06
asmara_mbrx,excepted_endpoints,1672
asmara_mbrx,exceptions,27
asmara_mbrx,hold_slack_ns,0.109441
asmara_mbrx,max_delays_ns,83.333
asmara_mbrx,period_ns,8.333
asmara_mbrx,power_mw,54.7681
asmara_mbrx,setup_slack_ns,0.458651
asmara_mbrx,synth_cells,41754
asmara_mbrx,timed_endpoints,72544
asmara_mbrx,wire_length_um,3.56447e+06
