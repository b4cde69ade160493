name,figure,value
cve_cascade,bench_busy_end_ns,11311.3
cve_cascade,bench_busy_start_ns,3354.8
cve_cascade,bench_configured_samples_per_cycle,4
cve_cascade,bench_cycles,16622
cve_cascade,bench_idle_end_ns,12299.2
cve_cascade,bench_idle_start_ns,12003.2
cve_cascade,bench_sustained_samples_per_cycle,4
cve_cascade,bench_workload_commands_per_cycle,0.0499
cve_cascade,bench_workload_min_blocks_per_record,8
cve_cascade,bench_workload_raster_cycles_per_tile,1792
cve_cascade,bench_workload_triangles_per_cycle,0.0114
cve_cascade,cell_area_um2,9145.73
cve_cascade,core_area_um2,18208
cve_cascade,die_area_um2,18208
cve_cascade,excepted_endpoints,0
cve_cascade,exceptions,2
cve_cascade,hold_slack_ns,0.005495
cve_cascade,period_ns,0.74
cve_cascade,power_mw,105.358
cve_cascade,setup_slack_ns,0.012968
cve_cascade,synth_cells,55242
cve_cascade,timed_endpoints,37256
cve_cascade,wire_length_um,463319
cve_top,bench_busy_end_ns,11311.3
cve_top,bench_busy_start_ns,3354.8
cve_top,bench_configured_samples_per_cycle,4
cve_top,bench_cycles,16622
cve_top,bench_idle_end_ns,12299.2
cve_top,bench_idle_start_ns,12003.2
cve_top,bench_sustained_samples_per_cycle,4
cve_top,bench_workload_commands_per_cycle,0.0499
cve_top,bench_workload_min_blocks_per_record,8
cve_top,bench_workload_raster_cycles_per_tile,1792
cve_top,bench_workload_triangles_per_cycle,0.0114
cve_top,cell_area_um2,8192.78
cve_top,core_area_um2,113700
cve_top,die_area_um2,116571
cve_top,excepted_endpoints,3888
cve_top,exceptions,14
cve_top,hold_slack_ns,0.006152
cve_top,max_delays_ns,0.74
cve_top,period_ns,0.74
cve_top,power_mw,466.325
cve_top,setup_slack_ns,0.013348
cve_top,sustained_fraction,1
cve_top,synth_cells,44347
cve_top,timed_endpoints,44752
cve_top,wire_length_um,863413
cve_top_eco,bench_busy_end_ns,11311.3
cve_top_eco,bench_busy_start_ns,3354.8
cve_top_eco,bench_configured_samples_per_cycle,4
cve_top_eco,bench_cycles,16622
cve_top_eco,bench_idle_end_ns,12299.2
cve_top_eco,bench_idle_start_ns,12003.2
cve_top_eco,bench_sustained_samples_per_cycle,4
cve_top_eco,bench_workload_commands_per_cycle,0.0499
cve_top_eco,bench_workload_min_blocks_per_record,8
cve_top_eco,bench_workload_raster_cycles_per_tile,1792
cve_top_eco,bench_workload_triangles_per_cycle,0.0114
cve_top_eco,cell_area_um2,8682.84
cve_top_eco,core_area_um2,113700
cve_top_eco,die_area_um2,116571
cve_top_eco,excepted_endpoints,3888
cve_top_eco,exceptions,14
cve_top_eco,hold_slack_ns,0.008147
cve_top_eco,max_delays_ns,0.74
cve_top_eco,period_ns,0.74
cve_top_eco,power_mw,478.247
cve_top_eco,setup_slack_ns,0.016955
cve_top_eco,sustained_fraction,1
cve_top_eco,synth_cells,44262
cve_top_eco,timed_endpoints,44752
cve_top_eco,wire_length_um,832453
