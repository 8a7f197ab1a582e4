name,figure,value
bfs_checker,bench_peak_probes,16
bfs_checker,bench_probes_per_kcycle,9853
bfs_checker,cell_area_um2,20736.6
bfs_checker,core_area_um2,73718.3
bfs_checker,die_area_um2,76150.1
bfs_checker,excepted_endpoints,1279
bfs_checker,exceptions,20
bfs_checker,hold_slack_ns,-0.004867
bfs_checker,max_delays_ns,3
bfs_checker,period_ns,1
bfs_checker,power_mw,161.601
bfs_checker,setup_slack_ns,-0.14939
bfs_checker,synth_cells,139726
bfs_checker,timed_endpoints,70894
bfs_checker,wire_length_um,1.56233e+06
