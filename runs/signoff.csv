name,figure,value
pacc_slice,bench_drain_cycles,1036
pacc_slice,bench_idle_end_ns,12852
pacc_slice,bench_idle_start_ns,8852
pacc_slice,bench_photon_updates_per_kcycle,2000
pacc_slice,bench_workload_end_ns,12217
pacc_slice,bench_workload_start_ns,10439
pacc_slice,cell_area_um2,7012.73
pacc_slice,core_area_um2,18657.6
pacc_slice,die_area_um2,19020.7
pacc_slice,excepted_endpoints,3216
pacc_slice,exceptions,12
pacc_slice,hold_slack_ns,0.008765
pacc_slice,max_delays_ns,0.8888
pacc_slice,period_ns,0.8888
pacc_slice,power_mw,43.5074
pacc_slice,setup_slack_ns,0.117302
pacc_slice,synth_cells,37170
pacc_slice,timed_endpoints,42888
pacc_slice,wire_length_um,261734
pacc_slice_1250,bench_drain_cycles,1036
pacc_slice_1250,bench_idle_end_ns,12732
pacc_slice_1250,bench_idle_start_ns,8732
pacc_slice_1250,bench_photon_updates_per_kcycle,2000
pacc_slice_1250,bench_workload_end_ns,13496
pacc_slice_1250,bench_workload_start_ns,11896
pacc_slice_1250,cell_area_um2,7012.73
pacc_slice_1250,core_area_um2,18657.6
pacc_slice_1250,die_area_um2,19020.7
pacc_slice_1250,excepted_endpoints,3216
pacc_slice_1250,exceptions,12
pacc_slice_1250,hold_slack_ns,0.008765
pacc_slice_1250,max_delays_ns,1.6888
pacc_slice_1250,period_ns,0.8
pacc_slice_1250,power_mw,46.2773
pacc_slice_1250,setup_slack_ns,0.031202
pacc_slice_1250,synth_cells,37170
pacc_slice_1250,timed_endpoints,42888
pacc_slice_1250,wire_length_um,261734
pacc_slice_square,bench_drain_cycles,1036
pacc_slice_square,bench_idle_end_ns,12852
pacc_slice_square,bench_idle_start_ns,8852
pacc_slice_square,bench_photon_updates_per_kcycle,2000
pacc_slice_square,bench_workload_end_ns,12217
pacc_slice_square,bench_workload_start_ns,10439
pacc_slice_square,cell_area_um2,6985.92
pacc_slice_square,core_area_um2,18738.8
pacc_slice_square,die_area_um2,19110.3
pacc_slice_square,excepted_endpoints,3216
pacc_slice_square,exceptions,12
pacc_slice_square,hold_slack_ns,0.010697
pacc_slice_square,max_delays_ns,0.8888
pacc_slice_square,period_ns,0.8888
pacc_slice_square,power_mw,43.2954
pacc_slice_square,setup_slack_ns,0.118064
pacc_slice_square,synth_cells,37170
pacc_slice_square,timed_endpoints,42888
pacc_slice_square,wire_length_um,248246
pacc_slice_square_1250,bench_drain_cycles,1036
pacc_slice_square_1250,bench_idle_end_ns,12732
pacc_slice_square_1250,bench_idle_start_ns,8732
pacc_slice_square_1250,bench_photon_updates_per_kcycle,2000
pacc_slice_square_1250,bench_workload_end_ns,13496
pacc_slice_square_1250,bench_workload_start_ns,11896
pacc_slice_square_1250,cell_area_um2,6985.92
pacc_slice_square_1250,core_area_um2,18738.8
pacc_slice_square_1250,die_area_um2,19110.3
pacc_slice_square_1250,excepted_endpoints,3216
pacc_slice_square_1250,exceptions,12
pacc_slice_square_1250,hold_slack_ns,0.010697
pacc_slice_square_1250,max_delays_ns,1.6888
pacc_slice_square_1250,period_ns,0.8
pacc_slice_square_1250,power_mw,46.0716
pacc_slice_square_1250,setup_slack_ns,0.031964
pacc_slice_square_1250,synth_cells,37170
pacc_slice_square_1250,timed_endpoints,42888
pacc_slice_square_1250,wire_length_um,248246
