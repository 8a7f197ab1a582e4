source flow/settings.tcl
source flow/load.tcl
read_checkpoint 6_3_route
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# A run can pass the routed database on unchanged (SKIP_ECO)
if {[info exists ::env(SKIP_ECO)]} {
    write_checkpoint 6_4_eco
    exit
}

set block [ord::get_db_block]
set report_dir $build_dir/reports

# TIMING ON THE ROUTED WIRES
remove_fillers

# A swap reports to the global router, which must hold routes for it: without them the first swap
# crashed in the router's callback (signal 11, run r08's database). A global route gives it routes.
# Its new guides go unused, since nothing is routed again, so it accepts any overflow that it
# leaves: the detailed routes are the ones that count, and sign-off checks them.
global_route -allow_congestion

# Swaps change no wire, so every net keeps its extracted parasitics
estimate_parasitics -placement
read_extracted_parasitics 6_4_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt

# REPAIR
# Only threshold-voltage swaps. The three flavours of a cell share its footprint and pin shapes, so
# the routed wires stay valid and nothing is rerouted. Buffering, cloning, pin swaps and buffer
# removal would each change routed nets, and a database read from disk cannot be rerouted in part:
# the incremental global route stopped with GRT-0703 (run r08), and fresh guides for every net made
# the detailed router route the whole design again over the old wires (DR39).
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# The kit's libraries carry no footprint attribute, so -match_cell_footprint still sized cells up
# (run r08's database), and the move list alone still sized up and swapped pins in the last passes.
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down

# SLEW
# The driver of each net over its slew limit goes to the fastest flavour of its cell, unless it is
# a cell of the clock tree. Slew repair would insert buffers, and on r16's routed database this swap
# alone took the slow corner's slew misses from 350 to 103 pins (run r24). It follows the setup
# repair, which stopped on EST-0104 (inconsistent parasitics state) after these swaps (run r25).
report_check_types -max_slew -violators > $report_dir/eco_slew_before.rpt
set slew_report [open $report_dir/eco_slew_before.rpt]
set slew_lines [split [read $slew_report] \n]
close $slew_report
set slew_swaps 0
set slew_pins 0
foreach line $slew_lines {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
        error "eco: cannot read the slew report line '$line'"
    }
    incr slew_pins
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        set master [[$inst getMaster] getName]
        if {![$inst isDoNotTouch] && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fastest]} {
            $inst swapMaster [[ord::get_db] findMaster $fastest]
            incr slew_swaps
        }
    }
}
if {$slew_pins != [regexp -all {VIOLATED} [join $slew_lines \n]]} {
    error "eco: the slew report was not read in full"
}
puts "eco: $slew_swaps drivers of $slew_pins pins over the slew limit swapped to the fastest flavour"

# Every change must keep the instance, its place and its footprint
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "eco: $name was added, which the routed wires do not reach"
    }
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
        regsub {_ASAP7_75t_(L|R|SL)$} $before {} before_cell
        regsub {_ASAP7_75t_(L|R|SL)$} $after {} after_cell
        if {$before_cell ne $after_cell} {
            error "eco: $name changed from $before to $after, another footprint"
        }
        lappend swapped $name
    }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "eco: instances were removed"
}

# A faster cell also shortens the hold paths through it. On run r08's database the swaps took hold
# from -11.1 to -26.5 ps, so a swapped cell with a hold miss on any of its pins goes back.
set reverted 0
foreach name $swapped {
    set worst_hold 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst_hold} {
            set worst_hold $slack
        }
    }
    if {$worst_hold < 0} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
        incr reverted
    }
}

# HOLD
# A hold miss that is left gets a slower flavour on one cell of its data path with at least 100 ps of
# setup slack on every pin. On r16's layout the one miss, -1.4 ps on a scan path, runs from an LVT
# flop with 358 ps of setup slack through an RVT hold buffer.
# A swap and the next slack query rebuild the timing graph, and a path object that find_timing_paths
# returned before them then aborts the timer when it is read. Every path is read into names first,
# and the swaps work on the names alone.
set slower [dict create SL L L R]
set hold_paths {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set candidates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
            continue
        }
        lappend candidates [$inst getName]
    }
    lappend hold_paths [list $endpoint $candidates]
}
puts "eco: [llength $hold_paths] endpoints with a hold miss"
set hold_swaps 0
set hold_left 0
foreach hold_path $hold_paths {
    lassign $hold_path endpoint candidates
    set endpoint_pins [get_pins -quiet $endpoint]
    if {[llength $endpoint_pins] == 0} {
        set endpoint_pins [get_ports -quiet $endpoint]
    }
    if {[llength $endpoint_pins] != 1} {
        error "eco: cannot find the hold endpoint $endpoint"
    }
    foreach name $candidates {
        if {[get_property $endpoint_pins slack_min] >= 0} {
            break
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
            continue
        }
        set worst_setup 1e30
        foreach cell_pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $cell_pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst_setup} {
                set worst_setup $slack
            }
        }
        if {$worst_setup < 100} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $flavour]]
        if {$name ni $swapped} {
            lappend swapped $name
        }
        incr hold_swaps
    }
    if {[get_property $endpoint_pins slack_min] < 0} {
        incr hold_left
    }
}
puts "eco: $hold_left endpoints still miss hold after the swaps"
puts "eco: $hold_swaps cells swapped to a slower flavour for hold"
puts "eco: [expr {[llength $swapped] - $reverted}] cells swapped to another threshold voltage\
    ($reverted taken back for hold), no net rerouted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_after.rpt

# APPLY TO THE ROUTED DATABASE
# The global router's callback takes the wires off every net of a swapped cell (2,257 nets on run
# r09's first ECO, which LVS found open). The swaps are therefore made again on a copy of the
# routed database read on its own, which has no callbacks, and keeps its wires and fillers.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/6_3_route.odb
set routed_block [[$routed getChip] getBlock]
foreach name $swapped {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before $name]} {
        [$routed_block findInst $name] swapMaster [$routed findMaster $master]
    }
}
set unrouted 0
foreach net [$routed_block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
            && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco: $unrouted nets have no wires"
}
odb::write_db $routed $build_dir/6_4_eco.odb
