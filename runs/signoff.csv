name,figure,value
pacc_slice,bench_drain_cycles,1170
pacc_slice,bench_idle_end_ns,12972
pacc_slice,bench_idle_start_ns,8972
pacc_slice,bench_photon_updates_per_kcycle,2000
pacc_slice,bench_workload_end_ns,12334
pacc_slice,bench_workload_start_ns,10557
pacc_slice,cell_area_um2,6783.74
pacc_slice,core_area_um2,18657.6
pacc_slice,die_area_um2,19020.7
pacc_slice,excepted_endpoints,3208
pacc_slice,exceptions,12
pacc_slice,hold_slack_ns,0.010315
pacc_slice,max_delays_ns,0.8888
pacc_slice,period_ns,0.8888
pacc_slice,power_mw,67.9069
pacc_slice,setup_slack_ns,0.029126
pacc_slice,synth_cells,36165
pacc_slice,timed_endpoints,41092
pacc_slice,wire_length_um,251379
pacc_slice_eco,bench_drain_cycles,1170
pacc_slice_eco,bench_idle_end_ns,12972
pacc_slice_eco,bench_idle_start_ns,8972
pacc_slice_eco,bench_photon_updates_per_kcycle,2000
pacc_slice_eco,bench_workload_end_ns,12334
pacc_slice_eco,bench_workload_start_ns,10557
pacc_slice_eco,cell_area_um2,6783.74
pacc_slice_eco,core_area_um2,18657.6
pacc_slice_eco,die_area_um2,19020.7
pacc_slice_eco,excepted_endpoints,3208
pacc_slice_eco,exceptions,12
pacc_slice_eco,hold_slack_ns,0.010306
pacc_slice_eco,max_delays_ns,0.8888
pacc_slice_eco,period_ns,0.8888
pacc_slice_eco,power_mw,67.9075
pacc_slice_eco,setup_slack_ns,0.029126
pacc_slice_eco,synth_cells,36340
pacc_slice_eco,timed_endpoints,41092
pacc_slice_eco,wire_length_um,251503
