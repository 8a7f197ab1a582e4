source flow/settings.tcl
source flow/load.tcl
read_checkpoint 6_1_cts
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set report_dir $build_dir/reports

# GLOBAL ROUTE
# Every route of this stage runs the router's full 50 congestion iterations. Overflow that they
# leave does not stop the stage: the router's final congestion report in the log gives it, the
# congested cells go to the report file, and the detailed router and sign-off's routing check
# judge the routes.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# REPAIR
# Slew and timing are repaired on the global-route parasitics, with the routes updated in place. A
# run can leave this to the ECO stage (SKIP_GROUTE_REPAIR), since repair here takes about an hour.

# Nets with the clock trunk's wide rule stay out of repair, since its undo cannot restore a net's
# rule (ODB-0445)
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setDoNotTouch 1
        lappend trunk_nets $net
    }
}
if {![info exists ::env(SKIP_GROUTE_REPAIR)]} {
    # Slew and capacitance are repaired on the extraction's values for a wire between two
    # neighbours. With the platform's values, extraction read run r29's slew misses 1.30 times
    # the estimate. The new values read 20 to 40% high where routes are sparse, so timing repair
    # goes back to the platform's, which came within 4% of the extracted capacitance on run r05.
    # A 20% slew and capacitance margin here (runs r12 and r14) left the incremental global route
    # after hold repair in congestion (GRT-0116), so repair aims at the limits themselves.
    source flow/wire_rc_route.tcl
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/groute_congestion_design.rpt

    source flow/wire_rc.tcl
    estimate_parasitics -global_routing
    global_route -start_incremental
    # The worst endpoint first and on, which lifts the rest through shared paths. Repair of every
    # endpoint made no visible progress in 75 minutes on run r06.
    repair_timing -setup -repair_tns 0 -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/groute_congestion_timing.rpt
}
foreach net $trunk_nets {
    $net setDoNotTouch 0
}
global_connect
check_placement -verbose
write_checkpoint 6_2_groute

# REPORTS
estimate_parasitics -global_routing
foreach {corner path_delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $path_delay -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/groute_${corner}_${path_delay}.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
source flow/wire_rc_route.tcl
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $report_dir/groute_electrical_calibrated.rpt
source flow/wire_rc.tcl
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $report_dir/groute_skew.rpt

# core_clk at every flop and macro clock pin, on the global-route parasitics at the slow corner
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "groute: core_clk at %d sinks from %.1f to %.1f ps, skew %.1f" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
