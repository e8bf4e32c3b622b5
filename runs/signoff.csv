name,figure,value
asmara_mbrx,bench_dropped_samples,0
asmara_mbrx,bench_sample_rate_ksps,30001.1
asmara_mbrx,bench_workload_end_ns,1.67216e+06
asmara_mbrx,bench_workload_start_ns,5754
asmara_mbrx,cell_area_um2,893215
asmara_mbrx,core_area_um2,3.3633e+06
asmara_mbrx,die_area_um2,6.32522e+06
asmara_mbrx,excepted_endpoints,1620
asmara_mbrx,exceptions,27
asmara_mbrx,hold_slack_ns,0.065554
asmara_mbrx,max_delays_ns,83.333
asmara_mbrx,period_ns,8.333
asmara_mbrx,power_mw,53.8504
asmara_mbrx,setup_slack_ns,0.546185
asmara_mbrx,synth_cells,40594
asmara_mbrx,timed_endpoints,70132
asmara_mbrx,wire_length_um,3.25897e+06
