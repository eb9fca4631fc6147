name,figure,value
pacc_slice,bench_drain_cycles,1036
pacc_slice,bench_idle_end_ns,12852
pacc_slice,bench_idle_start_ns,8852
pacc_slice,bench_photon_updates_per_kcycle,2000
pacc_slice,bench_workload_end_ns,12217
pacc_slice,bench_workload_start_ns,10439
pacc_slice,cell_area_um2,6951.51
pacc_slice,core_area_um2,18657.6
pacc_slice,die_area_um2,19020.7
pacc_slice,excepted_endpoints,3216
pacc_slice,exceptions,12
pacc_slice,hold_slack_ns,0.004069
pacc_slice,max_delays_ns,0.8888
pacc_slice,period_ns,0.8888
pacc_slice,power_mw,67.2411
pacc_slice,setup_slack_ns,0.034633
pacc_slice,synth_cells,37118
pacc_slice,timed_endpoints,42188
pacc_slice,wire_length_um,257033
