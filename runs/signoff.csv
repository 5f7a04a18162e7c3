name,figure,value
fec3d,bench_cube_interval_cycles,2048
fec3d,bench_cubes,6
fec3d,bench_first_pass_cycles,289
fec3d,bench_latency_cycles,4098
fec3d,bench_load_cycles,266
fec3d,bench_missed_iterations,0
fec3d,bench_overruns,0
fec3d,bench_passes_end_cycle,1872
fec3d,bench_pre_fec_ber_ppm,2037.7
fec3d,bench_queue_peak,131
fec3d,cell_area_um2,19609.3
fec3d,core_area_um2,77474.2
fec3d,die_area_um2,79966.5
fec3d,excepted_endpoints,564
fec3d,exceptions,16
fec3d,hold_slack_ns,0.011791
fec3d,max_delays_ns,0.709
fec3d,period_ns,0.709
fec3d,power_mw,254.669
fec3d,setup_slack_ns,0.028867
fec3d,synth_cells,85626
fec3d,timed_endpoints,130694
fec3d,wire_length_um,1.53127e+06
fec3d_b,bench_cube_interval_cycles,2048
fec3d_b,bench_cubes,6
fec3d_b,bench_first_pass_cycles,289
fec3d_b,bench_idle_stopped_cubes,5
fec3d_b,bench_latency_cycles,4098
fec3d_b,bench_load_cycles,266
fec3d_b,bench_missed_iterations,0
fec3d_b,bench_overruns,0
fec3d_b,bench_passes_end_cycle,1872
fec3d_b,bench_pre_fec_ber_ppm,2037.7
fec3d_b,bench_queue_peak,131
fec3d_b,cell_area_um2,19609.3
fec3d_b,cells_moved_or_resized,0
fec3d_b,core_area_um2,77474.2
fec3d_b,die_area_um2,79966.5
fec3d_b,excepted_endpoints,564
fec3d_b,exceptions,16
fec3d_b,hold_slack_ns,0.011791
fec3d_b,max_delays_ns,0.709
fec3d_b,period_ns,0.709
fec3d_b,power_mw,253.527
fec3d_b,setup_slack_ns,0.022172
fec3d_b,synth_cells,85879
fec3d_b,timed_endpoints,130710
fec3d_b,wire_length_um,1.53327e+06
fec3d_eco_a,bench_cube_interval_cycles,2048
fec3d_eco_a,bench_cubes,6
fec3d_eco_a,bench_first_pass_cycles,289
fec3d_eco_a,bench_latency_cycles,4098
fec3d_eco_a,bench_load_cycles,266
fec3d_eco_a,bench_missed_iterations,0
fec3d_eco_a,bench_overruns,0
fec3d_eco_a,bench_passes_end_cycle,1872
fec3d_eco_a,bench_pre_fec_ber_ppm,2037.7
fec3d_eco_a,bench_queue_peak,131
fec3d_eco_a,cell_area_um2,19609.3
fec3d_eco_a,cells_moved_or_resized,0
fec3d_eco_a,core_area_um2,77474.2
fec3d_eco_a,die_area_um2,79966.5
fec3d_eco_a,excepted_endpoints,564
fec3d_eco_a,exceptions,16
fec3d_eco_a,hold_slack_ns,0.011791
fec3d_eco_a,max_delays_ns,0.709
fec3d_eco_a,period_ns,0.709
fec3d_eco_a,power_mw,253.525
fec3d_eco_a,setup_slack_ns,0.022197
fec3d_eco_a,synth_cells,85880
fec3d_eco_a,timed_endpoints,130694
fec3d_eco_a,wire_length_um,1.53152e+06
