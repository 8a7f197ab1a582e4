name,figure,value
bfs_checker,bench_peak_probes,16
bfs_checker,bench_probes_per_kcycle,9508
bfs_checker,cell_area_um2,16528.8
bfs_checker,core_area_um2,73718.3
bfs_checker,die_area_um2,76150.1
bfs_checker,excepted_endpoints,852
bfs_checker,exceptions,16
bfs_checker,hold_slack_ns,-0.009489
bfs_checker,max_delays_ns,3
bfs_checker,period_ns,1
bfs_checker,power_mw,154.819
bfs_checker,setup_slack_ns,-0.127975
bfs_checker,synth_cells,111540
bfs_checker,timed_endpoints,64890
bfs_checker,wire_length_um,1.13876e+06
