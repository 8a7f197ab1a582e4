source flow/settings.tcl
source flow/load.tcl
read_checkpoint 6_2_groute
set_thread_count $threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set report_dir $build_dir/reports

# DETAILED ROUTE
detailed_route \
    -output_drc $report_dir/droute_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so this only reports
check_antennas -report_file $report_dir/droute_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_checkpoint 6_3_route
