source flow/settings.tcl
source flow/load.tcl
read_checkpoint 5_place
set_thread_count $threads
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# TREE SETTINGS
# cfg_clk is built by the tree builder, core_clk by the stage's own trunk, leaves and balancing
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_root_core BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_fanout 14
set clock_gate_span 40
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_fanout 24
set clock_leaf_span 50
set clock_tap_buffer BUFx24_ASAP7_75t_L
set clock_branch_buffer BUFx16f_ASAP7_75t_L
# Each tap's leaf drivers are split in 4 and then in 8, about a dozen to a branch buffer
set clock_branch_splits {4 8}
# A 200 um M7 wire adds about 40 ps, about as much as a repeater
set clock_repeat_distance 200
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 24
set clock_balance_margin 10
set clock_balance_rounds 6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports

# MACRO CLOCK PINS
# Each macro clock pin leaves its net here and gets a leaf buffer of its own on the core_clk tree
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
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# CONFIGURATION CLOCK
# Non-default rules are left off, since repair after the tree stops on them (ODB-0445)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [[[$block findBTerm cfg_clk] getNet] getName] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# ROOT BUFFER
# The root buffer sits at the clock pin, so the port drives one input over a short wire
set root_net [[$block findBTerm core_clk] getNet]
set tree_net [odb::dbNet_create $block core_clk_root]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_core] clkroot_core_clk]
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $tree_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 3 * $dbu}]
$root setPlacementStatus PLACED

# GROUPING
# A load list holds {iterm x y} entries in database units
proc bisect {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc half_perimeter {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_loads {items limit span} {
    if {[llength $items] <= 1 || ([llength $items] <= $limit && [half_perimeter $items] <= $span)} {
        return [list $items]
    }
    lassign [bisect $items] low high
    return [concat [split_loads $low $limit $span] [split_loads $high $limit $span]]
}

proc load_centre {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# The notch is not ours, so a driver that would land in it is moved to its nearer edge. Its corner
# is the one vertex of the die outline that lies on neither edge of the bounding box.
set die_box [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
    set point [$outline get $i]
    if {[$point getX] ni [list [$die_box xMin] [$die_box xMax]] && [$point getY] ni [list [$die_box yMin] [$die_box yMax]]} {
        set notch_x [$point getX]
        set notch_y [$point getY]
    }
}

proc place_cell {inst x y} {
    global dbu notch_x notch_y
    if {$x > $notch_x && $y > $notch_y} {
        if {$x - $notch_x < $y - $notch_y} {
            set x [expr {$notch_x - $dbu}]
        } else {
            set y [expr {$notch_y - $dbu}]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# CLOCK GATES
# Each gate is cloned for every group of flops that fits a leaf, so that the gates are the leaf
# drivers of their flops and gated and free flops sit at the same depth
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set leaf_drivers {}
set clones 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend flops [list $iterm $x $y]
        }
    }
    set index 0
    foreach group [split_loads $flops $clock_gate_fanout [expr {$clock_gate_span * $dbu}]] {
        set driver $gate
        if {$index > 0} {
            set driver [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            foreach pin {ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_clock_net "[$gated_net getName]_clone$index"]
            [$driver findITerm GCLK] connect $net
            foreach flop $group {
                [lindex $flop 0] disconnect
                [lindex $flop 0] connect $net
            }
            incr clones
        }
        place_cell $driver {*}[load_centre $group]
        lappend leaf_drivers [list [$driver findITerm CLK] {*}[load_centre $group]]
        incr index
    }
}
puts "cts: [llength $gates] clock gates resized to $clock_gate_cell, $clones clones added"

# FREE FLOPS
# The crossbar unit's flops get leaves of their own, under a tap of their own, so that the grant
# loop's launch and capture share the clock path down to that tap
set flops {}
set crossbar_flops {}
foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $gate_master} {
        lassign [$iterm getAvgXY] found x y
        if {[crossbar_loop_cell [[$iterm getInst] getName]]} {
            lappend crossbar_flops [list $iterm $x $y]
        } else {
            lappend flops [list $iterm $x $y]
        }
    }
}
set index 0
set crossbar_drivers {}
foreach {kind loads} [list other $flops crossbar $crossbar_flops] {
    foreach group [split_loads $loads $clock_leaf_fanout [expr {$clock_leaf_span * $dbu}]] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] clkleaf_$index]
        set net [new_clock_net clknet_leaf_$index]
        [$buffer findITerm Y] connect $net
        foreach flop $group {
            [lindex $flop 0] disconnect
            [lindex $flop 0] connect $net
        }
        place_cell $buffer {*}[load_centre $group]
        if {$kind eq "crossbar"} {
            lappend crossbar_drivers [list [$buffer findITerm A] {*}[load_centre $group]]
        } else {
            lappend leaf_drivers [list [$buffer findITerm A] {*}[load_centre $group]]
        }
        incr index
    }
}
if {![llength $crossbar_flops]} {
    error "cts: no flop matches $crossbar_loop_cells"
}
puts "cts: [llength $flops] free flops and [llength $crossbar_flops] crossbar flops on $index leaf buffers"

# MACRO LEAF BUFFERS
foreach iterm $macro_clock_pins {
    set name "clkleaf_[string map {\\ {} . _ [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] $name]
    set net [new_clock_net ${name}_net]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    place_cell $buffer [expr {$x - 4 * $dbu}] $y
    lappend leaf_drivers [list [$buffer findITerm A] [expr {$x - 4 * $dbu}] $y]
}
puts "cts: [llength $macro_clock_pins] macro leaf buffers, [llength $leaf_drivers] leaf drivers"

# TRUNK
# The root feeds one tap buffer in each part of the L: the north arm, the bank rows and the east
# arm. The taps sit at the centres of their leaf drivers, 130 to 165 um from the notch corner, and
# the trunk and upper branch nets run on M6 and M7 at twice the spacing, so no repeater is needed
# below clock_repeat_distance. The kit's width table allows no width between 32 and 160 nm on
# those layers, so the wires keep the default width.
# A multiple of the layer's rule is written with the star first
create_ndr -name clock_trunk -spacing {M6:M7 *2}
# Trunk wires are estimated at the mean of M6 and M7
set_wire_rc -clock -resistance 1.22e-02 -capacitance 1.62e-01
set trunk_rule [$block findNonDefaultRule clock_trunk]
$tree_net setNonDefaultRule $trunk_rule

set region_loads [dict create north {} banks {} east {} crossbar $crossbar_drivers]
foreach item $leaf_drivers {
    lassign $item iterm x y
    if {$y > $notch_y} {
        dict lappend region_loads north $item
    } elseif {$x > $notch_x} {
        dict lappend region_loads east $item
    } else {
        dict lappend region_loads banks $item
    }
}
lappend leaf_drivers {*}$crossbar_drivers

# BRANCHES
# Below each tap the leaf drivers are split by location, in quarters and then in eighths, so that
# each stage drives a few loads over short wires. Every leaf driver sits at the same depth.
set depth [llength $clock_branch_splits]

proc split_in {items count} {
    set parts [list $items]
    for {set size 1} {$size < $count} {set size [expr {2 * $size}]} {
        set halves {}
        foreach part $parts {
            if {[llength $part] > 1} {
                lappend halves {*}[bisect $part]
            } else {
                lappend halves $part
            }
        }
        set parts $halves
    }
    return $parts
}

set repeaters 0
proc connect_load {net x y iterm load_x load_y} {
    global block dbu clock_branch_buffer clock_repeat_distance repeaters trunk_rule
    set dx [expr {$load_x - $x}]
    set dy [expr {$load_y - $y}]
    set distance [expr {abs($dx) + abs($dy)}]
    set count [expr {int($distance / ($clock_repeat_distance * $dbu))}]
    for {set i 1} {$i <= $count} {incr i} {
        set step [expr {$distance * $i / ($count + 1)}]
        if {$step <= abs($dx)} {
            set repeater_x [expr {$x + ($dx < 0 ? -$step : $step)}]
            set repeater_y $y
        } else {
            set repeater_x $load_x
            set repeater_y [expr {$y + ($dy < 0 ? -1 : 1) * ($step - abs($dx))}]
        }
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] clkrep_$repeaters]
        set repeater_net [new_clock_net clknet_rep_$repeaters]
        $repeater_net setNonDefaultRule $trunk_rule
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        place_cell $repeater [expr {round($repeater_x)}] [expr {round($repeater_y)}]
        set net $repeater_net
        incr repeaters
    }
    $iterm disconnect
    $iterm connect $net
}

# The nets above the deepest branches get the wide rule. The deepest drive leaf drivers within a
# few tens of um and stay on the signal layers. A branch's loads are kept as {iterm x y} entries,
# with each branch buffer at the centre of its own loads until it is placed.
set children [dict create]
set branch_loads [dict create]
proc build_branch {items level depth name master} {
    global block clock_branch_buffer clock_branch_splits children trunk_rule branch_loads
    set loads $items
    if {$level < $depth} {
        set loads {}
        set index 0
        foreach part [split_in $items [lindex $clock_branch_splits $level]] {
            if {[llength $part]} {
                lappend loads [build_branch $part [expr {$level + 1}] $depth ${name}_$index $clock_branch_buffer]
            }
            incr index
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set net [new_clock_net clknet_$name]
    if {$level < $depth} {
        $net setNonDefaultRule $trunk_rule
    }
    [$buffer findITerm Y] connect $net
    dict set branch_loads [$buffer getName] $loads
    dict set children [$buffer getName] [lmap load $loads {[[lindex $load 0] getInst] getName}]
    return [list [$buffer findITerm A] {*}[load_centre $loads]]
}

# PLACEMENT OF THE BRANCHES
# From the root down, a buffer that drives other branches goes to the point nearest the centre of
# its loads that lies between its driver and every one of its loads, so that the wire from the
# root to a branch does not double back. At the loads' centre, r06's bank tap sat 100 um west of
# a quarter next to the root, whose wire ran out to the tap and back. A buffer that drives leaf
# drivers stays at their centre: moved to a corner of its 14 to 20 loads, one such net read
# 93 ps of wire delay and 307 ps of slew at its far pin.
proc place_branch {name driver_x driver_y} {
    global block branch_loads
    set loads [dict get $branch_loads $name]
    lassign [load_centre $loads] x y
    set drives_branches 0
    foreach load $loads {
        if {[dict exists $branch_loads [[[lindex $load 0] getInst] getName]]} {
            set drives_branches 1
        }
    }
    set low_x -1e12
    set high_x 1e12
    set low_y -1e12
    set high_y 1e12
    foreach load $loads {
        lassign $load iterm load_x load_y
        set low_x [expr {max($low_x, min($driver_x, $load_x))}]
        set high_x [expr {min($high_x, max($driver_x, $load_x))}]
        set low_y [expr {max($low_y, min($driver_y, $load_y))}]
        set high_y [expr {min($high_y, max($driver_y, $load_y))}]
    }
    # Loads on both sides of the driver leave no such point on that axis: the centre stays
    if {$drives_branches && $low_x <= $high_x} {
        set x [expr {round(min(max($x, $low_x), $high_x))}]
    }
    if {$drives_branches && $low_y <= $high_y} {
        set y [expr {round(min(max($y, $low_y), $high_y))}]
    }
    set buffer [$block findInst $name]
    place_cell $buffer $x $y
    lassign [$buffer getLocation] x y
    set net [[$buffer findITerm Y] getNet]
    foreach load $loads {
        lassign $load iterm load_x load_y
        set load_inst [$iterm getInst]
        if {[dict exists $branch_loads [$load_inst getName]]} {
            lassign [place_branch [$load_inst getName] $x $y] load_x load_y
        }
        connect_load $net $x $y $iterm $load_x $load_y
    }
    return [list $x $y]
}

lassign [$root getLocation] root_x root_y
dict for {region items} $region_loads {
    if {![llength $items]} {
        continue
    }
    set tap [build_branch $items 0 $depth $region $clock_tap_buffer]
    lassign [place_branch [[[lindex $tap 0] getInst] getName] $root_x $root_y] tap_x tap_y
    connect_load $tree_net $root_x $root_y [lindex $tap 0] $tap_x $tap_y
    dict lappend children [$root getName] [[[lindex $tap 0] getInst] getName]
    puts [format "cts: %s tap at (%.1f, %.1f) drives %d leaf drivers" $region \
        [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $items]]
}
puts "cts: $depth branch levels below the taps, $repeaters repeaters"
global_connect
detailed_placement

# BALANCING
# Arrivals come from global routes, since the placement estimate of run
# r05's trunk read 39 ps of wire delay where extraction read 129, while its global route read 153.
# A leaf driver's arrival is the midpoint of its earliest and latest sinks, since skew is taken over
# every sink. On run r08 one leaf's flops spread over 35 ps and its earliest set the skew. A
# branch that is early against the target, a little below the latest midpoint, gets the delay that
# it lacks as a chain of small buffers at its input. A larger cell gains at most 4 ps here, so late
# branches are not resized. Delay given to a branch counts for everything below it, and a few
# rounds correct the estimate both ways.
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every net is routed, so that the clock nets meet the congestion that they will meet later. Later
# rounds reroute only the nets that a round changed. Balancing needs the clock routes' lengths, not
# a legal route, so the congestion iterations are capped: on runs r30b and r31 this route ran for
# 60 and 34 minutes and was stopped. For the same reason every round's incremental route accepts
# the overflow that this route leaves. The routing stage routes every net again in full, with the
# router's full congestion iterations.
global_route -congestion_iterations 10 -allow_congestion

# Output arrival of every cell on the way from the root to a leaf driver
proc report_branch {leaf} {
    global children
    set parent [dict create]
    dict for {name loads} $children {
        foreach load $loads {
            dict set parent $load $name
        }
    }
    set line {}
    for {set name $leaf} {[dict exists $parent $name]} {set name [dict get $parent $name]} {
        set inst [[ord::get_db_block] findInst $name]
        set output [clock_output $inst]
        set line [linsert $line 0 [format "%s %.1f" $name \
            [get_property [get_pins $name/[[$output getMTerm] getName]] arrival_max_rise]]]
    }
    puts "cts: branch to [join $line {, }]"
}

proc latest_below {name} {
    global children arrival
    if {[dict exists $children $name]} {
        set arrival($name) [tcl::mathfunc::max {*}[lmap child [dict get $children $name] {latest_below $child}]]
    }
    return $arrival($name)
}

set delays 0
set chains [dict create]
proc add_delay {name} {
    global block clock_delay_buffer delays chains
    set inst [$block findInst $name]
    set input [clock_input $inst]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clkdelay_$delays]
    # A chain sits at its branch's input, so its nets stay on the signal layers
    set delay_net [odb::dbNet_create $block clknet_delay_$delays]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delay_net
    $input connect $delay_net
    place_cell $buffer {*}[$inst getLocation]
    dict lappend chains $name [$buffer getName]
    incr delays
}

proc remove_delay {name} {
    global block chains
    set buffer [$block findInst [lindex [dict get $chains $name] end]]
    dict set chains $name [lrange [dict get $chains $name] 0 end-1]
    set input [clock_input [$block findInst $name]]
    set net [[$buffer findITerm A] getNet]
    set delay_net [$input getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    $input connect $net
}

for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    array unset arrival
    set sink_arrivals {}
    foreach item $leaf_drivers {
        set inst [[lindex $item 0] getInst]
        set output [clock_output $inst]
        set sinks {}
        if {[llength [[$output getNet] getITerms]] <= 1} {
            lappend sinks [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
        }
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
            }
        }
        set arrival([$inst getName]) [expr {([tcl::mathfunc::min {*}$sinks] + [tcl::mathfunc::max {*}$sinks]) / 2.0}]
        lappend sink_arrivals {*}$sinks
    }
    set latest [latest_below [$root getName]]
    set sorted [lsort -real [lmap item $leaf_drivers {set arrival([[[lindex $item 0] getInst] getName])}]]
    if {$round == 0} {
        set target [expr {$latest - $clock_balance_margin}]
    }
    puts [format "cts: balance round %d, sinks from %.1f to %.1f ps, leaf midpoints from %.1f to %.1f, target %.1f" \
        $round [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals] \
        [lindex $sorted 0] $latest $target]
    foreach item $leaf_drivers {
        set name [[[lindex $item 0] getInst] getName]
        if {$arrival($name) == $latest || $arrival($name) == [lindex $sorted 0]} {
            report_branch $name
        }
    }

    # The last round only measures, so that the tree that leaves the stage is the one reported
    if {$round == $clock_balance_rounds} {
        break
    }

    global_route -start_incremental
    set added 0
    set removed 0
    set queue [lmap child [dict get $children [$root getName]] {list $child 0.0}]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry name covered
        set missing [expr {$target - $arrival($name) - $covered}]
        set count 0
        if {$missing >= 0.5 * $clock_delay_step} {
            set count [expr {max(1, int($missing / $clock_delay_step))}]
            for {set k 0} {$k < $count} {incr k} {
                add_delay $name
            }
            incr added $count
        } elseif {$missing < -0.5 * $clock_delay_step && [dict exists $chains $name] && [llength [dict get $chains $name]]} {
            set count [expr {max(min(-1, int($missing / $clock_delay_step)), -[llength [dict get $chains $name]])}]
            for {set k 0} {$k < -$count} {incr k} {
                remove_delay $name
            }
            incr removed [expr {-$count}]
        }
        if {[dict exists $children $name]} {
            foreach child [dict get $children $name] {
                lappend queue [list $child [expr {$covered + $count * $clock_delay_step}]]
            }
        }
    }
    puts "cts: $added delay buffers added, $removed removed"
    if {$added + $removed > 0} {
        detailed_placement
    }
    global_route -end_incremental -allow_congestion
    if {$added + $removed == 0} {
        break
    }
}
puts "cts: [llength [concat {*}[dict values $chains]]] delay buffers"

# Repair must keep the balanced delays. On run r08 it moved the root buffer, a tap, four branch
# buffers and 12 delay buffers (whose nets are signal nets) to SLVT, and the latest sinks of the
# leaf drivers spread from 328-368 ps to 300-365 ps on global routes. The tree's buffers keep
# their masters. Clock gates stay open to repair, which must buffer their enable and scan-enable
# nets (RSZ-3006 on a gate that it may not touch).
# global_connect passes over do-not-touch cells, so the delay buffers reach VDD and VSS first (DR40)
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^clk(root|buf|rep|leaf|delay)_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match clknet_delay_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "cts: $kept tree cells kept out of repair"

detailed_placement
write_checkpoint 6_1_tree
if {[info exists ::env(STOP_AFTER_TREE)]} {
    exit
}

# REPAIR
# Slew and capacitance first, since the gate clones load each gate's enable net with up to 20
# enable pins over the gate's span. Then the worst setup paths, on the placement estimate, whose
# moves cost no rerouting: on run r07's global routes the same repair took 19 minutes from
# -246.8 ps. Global route repairs again on its own parasitics.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 0 -skip_gate_cloning
global_connect
detailed_placement
check_placement -verbose
write_checkpoint 6_1_cts

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
estimate_parasitics -placement
foreach {corner path_delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $path_delay -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_${corner}_${path_delay}.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
