source flow/settings.tcl
source flow/load.tcl
read_checkpoint 5_place
set_thread_count $threads
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 and above at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports

# MACRO CLOCK PINS
# The tree builder puts macros on a branch of their own that arrives well before the flops, so
# each macro clock pin leaves its net here and gets a leaf buffer on the register tree afterwards
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ROOT BUFFER
# The root buffer sits at the clock pin, so the port drives one input over a short wire
set root_net [[$block findBTerm core_clk] getNet]
set tree_net [odb::dbNet_create $block core_clk_root]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_core_clk]
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $tree_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 3 * $dbu}]
$root setPlacementStatus PLACED

# CLOCK GATES
# Each gate drives a subtree of up to 270 flops, which the x1 cell drives too slowly
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates resized to $clock_gate_cell"

# CLOCK TREE
# Non-default rules are left off, since repair after the tree stops on them (ODB-0445)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# DELAY BUFFERS
# The tree builder pads the register tree and the clock-gate tree with delay buffers to match its
# estimate of the gated subtrees, which adds about 100 ps to both with no gain in skew here. They
# are taken out, and the skew is measured afterwards.
set delay_buffers 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    incr delay_buffers
}
puts "cts: $delay_buffers delay buffers removed"

# LEAF BUFFERS
# Leaf nets of the tree below a root net, each with the net one level up, found through the tree
# builder's buffers
proc tree_leaves {root} {
    set nets [list [list $root $root]]
    set leaves {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net parent
        set nets [lrange $nets 1 end]
        set children {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(clkroot|clkbuf)} [$inst getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend children [list [$output getNet] $net]
                }
            }
        }
        if {[llength $children]} {
            lappend nets {*}$children
        } else {
            lappend leaves [list $net $parent]
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return {0 0}
}

set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_count 0
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # The leaf buffer hangs one level above the nearest leaf net of the same root, so that it
    # stands in for a leaf buffer and gated macros stay behind their gate
    set best ""
    set best_distance 1e12
    foreach entry [tree_leaves [$block findNet $net_name]] {
        lassign $entry leaf parent
        lassign [net_driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }

    set name "clkleaf_[string map {. _ [ _ ] _} $inst_name]_$pin"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s (driver %.1f um away)" $inst_name $pin [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr leaf_count
}
puts "cts: $leaf_count leaf buffers"
global_connect
detailed_placement
write_checkpoint 6_1_tree
if {[info exists ::env(STOP_AFTER_TREE)]} {
    exit
}

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose
write_checkpoint 6_1_cts

# REPORTS
estimate_parasitics -placement
foreach {corner path_delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $path_delay -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_${corner}_${path_delay}.rpt
}
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
