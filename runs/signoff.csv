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
fec3d,cell_area_um2,19733.5
fec3d,core_area_um2,77474.2
fec3d,die_area_um2,79966.5
fec3d,excepted_endpoints,564
fec3d,exceptions,16
fec3d,hold_slack_ns,0.00992
fec3d,max_delays_ns,0.709
fec3d,period_ns,0.709
fec3d,power_mw,256.13
fec3d,setup_slack_ns,0.032996
fec3d,synth_cells,85155
fec3d,timed_endpoints,130384
fec3d,wire_length_um,1.49134e+06
