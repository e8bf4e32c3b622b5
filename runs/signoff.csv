name,figure,value
asmara_mbrx,bench_dropped_samples,0
asmara_mbrx,bench_sample_rate_ksps,30001.3
asmara_mbrx,bench_workload_end_ns,1.67424e+06
asmara_mbrx,bench_workload_start_ns,5579
asmara_mbrx,cell_area_um2,995178
asmara_mbrx,core_area_um2,3.55817e+06
asmara_mbrx,die_area_um2,6.58949e+06
asmara_mbrx,excepted_endpoints,1668
asmara_mbrx,exceptions,29
asmara_mbrx,hold_slack_ns,0.129751
asmara_mbrx,max_delays_ns,83.333
asmara_mbrx,period_ns,8.333
asmara_mbrx,power_mw,79.5405
asmara_mbrx,setup_slack_ns,0.20946
asmara_mbrx,synth_cells,51941
asmara_mbrx,timed_endpoints,71287
asmara_mbrx,wire_length_um,3.71467e+06
