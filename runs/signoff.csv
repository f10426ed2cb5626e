name,figure,value
pcd_slice,bench_commit_after_reset_apb_cycles,56
pcd_slice,bench_commit_apb_cycles,9
pcd_slice,bench_commit_reference_cycles,68
pcd_slice,bench_cycles_per_vector,512
pcd_slice,bench_first_sign_cycles,1031
pcd_slice,bench_idle_end_ns,22686.6
pcd_slice,bench_idle_start_ns,2686.2
pcd_slice,bench_lanes,4
pcd_slice,bench_workload_end_ns,23340.6
pcd_slice,bench_workload_start_ns,5154.4
pcd_slice,cell_area_um2,5319.57
pcd_slice,core_area_um2,13882.7
pcd_slice,die_area_um2,14140.6
pcd_slice,excepted_endpoints,16
pcd_slice,exceptions,5
pcd_slice,hold_slack_ns,0.010119
pcd_slice,period_ns,0.888
pcd_slice,power_mw,38.2998
pcd_slice,setup_slack_ns,0.019819
pcd_slice,synth_cells,39580
pcd_slice,timed_endpoints,12199
pcd_slice,wire_length_um,193915
pcd_top,bench_commit_after_reset_apb_cycles,56
pcd_top,bench_commit_apb_cycles,9
pcd_top,bench_commit_reference_cycles,68
pcd_top,bench_cycles_per_vector,512
pcd_top,bench_first_sign_cycles,1031
pcd_top,bench_idle_end_ns,22686.6
pcd_top,bench_idle_start_ns,2686.2
pcd_top,bench_lanes,4
pcd_top,bench_workload_end_ns,23340.6
pcd_top,bench_workload_start_ns,5154.4
pcd_top,cell_area_um2,4880.84
pcd_top,core_area_um2,69893.7
pcd_top,die_area_um2,70467
pcd_top,excepted_endpoints,392
pcd_top,exceptions,11
pcd_top,hold_slack_ns,0.00897
pcd_top,lane_cycles_per_vector,2048
pcd_top,max_delays_ns,0.888
pcd_top,period_ns,0.888
pcd_top,power_mw,170.096
pcd_top,setup_slack_ns,0.020142
pcd_top,synth_cells,20346
pcd_top,timed_endpoints,30057
pcd_top,wire_length_um,357338
