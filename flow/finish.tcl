source flow/settings.tcl
source flow/load.tcl
read_checkpoint 6_4_eco
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/wire_rc.tcl

set report_dir $build_dir/reports

# SUPPLY PINS
# global_connect passes over cells marked do-not-touch, and the tree stage marks its delay buffers
# before its last connect: on run r09, 1,318 of them kept their supply pins off VDD and VSS, which
# sign-off's grid and IR-drop checks found. Every cell is released for one more connect here.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "finish: $loose supply pins are on no net"
}
puts "finish: [llength $kept] do-not-touch cells, every supply pin on its net"

# OUTPUTS
write_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# REPORTS
read_extracted_parasitics 6_final
foreach {corner path_delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $path_delay -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/final_${corner}_${path_delay}.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/6_final.png
