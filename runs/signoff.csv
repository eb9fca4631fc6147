name,figure,value
pacc_slice,bench_idle_end_ns,12972
pacc_slice,bench_idle_start_ns,8972
pacc_slice,bench_photon_updates_per_kcycle,2000
pacc_slice,bench_workload_end_ns,11446
pacc_slice,bench_workload_start_ns,9668
pacc_slice,cell_area_um2,6690.59
pacc_slice,core_area_um2,18657.6
pacc_slice,die_area_um2,19020.7
pacc_slice,excepted_endpoints,3208
pacc_slice,exceptions,12
pacc_slice,hold_slack_ns,0.004533
pacc_slice,max_delays_ns,0.8888
pacc_slice,period_ns,0.8888
pacc_slice,power_mw,69.7765
pacc_slice,setup_slack_ns,0.040977
pacc_slice,synth_cells,36165
pacc_slice,timed_endpoints,41092
pacc_slice,wire_length_um,250719
