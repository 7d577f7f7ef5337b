name,figure,value
lcr_slice,bench_ray_steps_per_cycle,64
lcr_slice,bench_step_latency_cycles,5
lcr_slice,bench_workload_end_ns,3995.9
lcr_slice,bench_workload_start_ns,583.9
lcr_slice,cell_area_um2,9582.56
lcr_slice,core_area_um2,25247
lcr_slice,die_area_um2,25247
lcr_slice,excepted_endpoints,354
lcr_slice,exceptions,14
lcr_slice,hold_slack_ns,0.004135
lcr_slice,max_delays_ns,0.833
lcr_slice,period_ns,0.833
lcr_slice,power_mw,163.834
lcr_slice,setup_slack_ns,0.029319
lcr_slice,synth_cells,43826
lcr_slice,timed_endpoints,55234
lcr_slice,wire_length_um,692456
lcr_top,bench_ray_steps_per_cycle,64
lcr_top,bench_step_latency_cycles,5
lcr_top,bench_workload_end_ns,3995.9
lcr_top,bench_workload_start_ns,583.9
lcr_top,cell_area_um2,5435.35
lcr_top,core_area_um2,134088
lcr_top,die_area_um2,134088
lcr_top,excepted_endpoints,138
lcr_top,exceptions,10
lcr_top,hold_slack_ns,0.004651
lcr_top,max_delays_ns,1.666
lcr_top,period_ns,0.833
lcr_top,power_mw,679.427
lcr_top,setup_slack_ns,0.001492
lcr_top,synth_cells,16457
lcr_top,timed_endpoints,56386
lcr_top,wire_length_um,513327
