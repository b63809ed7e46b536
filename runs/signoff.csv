name,figure,value
mfw_slice,bench_checks_per_cycle,8
mfw_slice,bench_cycles,3243
mfw_slice,bench_idle_end_ns,2086
mfw_slice,bench_idle_start_ns,658
mfw_slice,bench_workload_end_ns,2303
mfw_slice,bench_workload_start_ns,841
mfw_slice,cell_area_um2,3517.16
mfw_slice,core_area_um2,10291.8
mfw_slice,die_area_um2,10291.8
mfw_slice,excepted_endpoints,0
mfw_slice,exceptions,4
mfw_slice,hold_slack_ns,0.007715
mfw_slice,period_ns,0.714
mfw_slice,power_mw,56.5474
mfw_slice,setup_slack_ns,0.029312
mfw_slice,synth_cells,13593
mfw_slice,timed_endpoints,24340
mfw_slice,wire_length_um,230199
mfw_slice_refit,bench_checks_per_cycle,8
mfw_slice_refit,bench_cycles,3243
mfw_slice_refit,bench_idle_end_ns,2086
mfw_slice_refit,bench_idle_start_ns,658
mfw_slice_refit,bench_workload_end_ns,2303
mfw_slice_refit,bench_workload_start_ns,841
mfw_slice_refit,cell_area_um2,3613.76
mfw_slice_refit,core_area_um2,9870.54
mfw_slice_refit,die_area_um2,9870.54
mfw_slice_refit,excepted_endpoints,0
mfw_slice_refit,exceptions,4
mfw_slice_refit,hold_slack_ns,0.007233
mfw_slice_refit,period_ns,0.714
mfw_slice_refit,power_mw,56.7944
mfw_slice_refit,setup_slack_ns,0.024493
mfw_slice_refit,synth_cells,13593
mfw_slice_refit,timed_endpoints,24340
mfw_slice_refit,wire_length_um,239504
mfw_top,bench_checks_per_cycle,8
mfw_top,bench_cycles,3243
mfw_top,bench_idle_end_ns,2086
mfw_top,bench_idle_start_ns,658
mfw_top,bench_workload_end_ns,2303
mfw_top,bench_workload_start_ns,841
mfw_top,cell_area_um2,11725.6
mfw_top,core_area_um2,111462
mfw_top,die_area_um2,111462
mfw_top,excepted_endpoints,58
mfw_top,exceptions,12
mfw_top,gchecks_per_s,11.2045
mfw_top,hold_slack_ns,0.009361
mfw_top,max_delays_ns,0.15
mfw_top,multicycles,3
mfw_top,period_ns,0.714
mfw_top,power_mw,478.864
mfw_top,setup_slack_ns,0.019571
mfw_top,synth_cells,41299
mfw_top,timed_endpoints,77750
mfw_top,wire_length_um,1.02954e+06
mfw_top_refit,bench_checks_per_cycle,8
mfw_top_refit,bench_cycles,3243
mfw_top_refit,bench_idle_end_ns,2086
mfw_top_refit,bench_idle_start_ns,658
mfw_top_refit,bench_workload_end_ns,2303
mfw_top_refit,bench_workload_start_ns,841
mfw_top_refit,cell_area_um2,11555.1
mfw_top_refit,core_area_um2,104714
mfw_top_refit,die_area_um2,104714
mfw_top_refit,excepted_endpoints,58
mfw_top_refit,exceptions,12
mfw_top_refit,gchecks_per_s,11.2045
mfw_top_refit,hold_slack_ns,0.009568
mfw_top_refit,max_delays_ns,0.15
mfw_top_refit,multicycles,3
mfw_top_refit,period_ns,0.714
mfw_top_refit,power_mw,479.946
mfw_top_refit,setup_slack_ns,0.019882
mfw_top_refit,synth_cells,41299
mfw_top_refit,timed_endpoints,77750
mfw_top_refit,wire_length_um,999532
