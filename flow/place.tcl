source flow/settings.tcl
source flow/load.tcl
read_checkpoint 4_scan
set_thread_count $threads
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
# Placement and its repair see the core clock's setup uncertainty raised by what the tree and the
# routes took on run r09 (60 ps of the 117 ps lost after placement). The later stages read the
# specification's 30 ps again.
set_clock_uncertainty -setup 90 [get_clocks core_clk]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# READ CHANNELS
# During global placement only a strip beside each bank's pins stays open in the channels between
# facing banks, for the banks' read logic. Left open, the channels filled with a lane's window, whose
# nets then crossed the bank columns on M6, the only free horizontal layer over a bank (run r35).
# The blockages go once global placement is done, so that repair and the tree can use the channels.
set channel_strip 3.5
set channel_blockages {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($channel_strip * $dbu)}]
foreach bank $banks {
    if {[$bank getOrient] ne "MY"} {
        continue
    }
    set box [$bank getBBox]
    set facing {}
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] && [$other_box yMin] == [$box yMin]} {
            lappend facing [$other_box xMin]
        }
    }
    if {![llength $facing]} {
        continue
    }
    lappend channel_blockages [odb::dbBlockage_create $block [expr {[$box xMax] + $halo + $strip}] \
        [expr {[$box yMin] - $halo}] [expr {[tcl::mathfunc::min {*}$facing] - $halo - $strip}] [expr {[$box yMax] + $halo}]]
}
puts "place: [llength $channel_blockages] read channels open only $channel_strip um beside the pins"

# BANK READ LOGIC
# Each bank's read register, bit select and read gate are held beside the bank's pins during global
# placement, each read flop level with its read-data pin. Left free, the bit selects of most banks
# went to the one channel under the crossbar unit's middle, and their 64 read nets each crossed up
# to three bank columns there (run r35: 576 of the 1,162 nets through the overflowed cells).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y0 [[$block getCoreArea] yMin]
set bank_of [dict create]
foreach bank $banks {
    regexp {^(g_bank\[\d+\])\.} [string map {\\ {}} [$bank getName]] -> key
    dict set bank_of $key $bank
}
set held_bank_cells {}
set bank_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^(g_bank\[\d+\])\.u_bank\.} [string map {\\ {}} [$inst getName]] -> key]} {
        dict lappend bank_cells $key $inst
    }
}
dict for {key cells} $bank_cells {
    set bank [dict get $bank_of $key]
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MY"} {
        set column_x [expr {[$box xMax] + $halo}]
        set inward 1
    } else {
        set column_x [expr {[$box xMin] - $halo}]
        set inward -1
    }
    set first_pin [[$bank findITerm {rd_out[0]}] getBBox]
    set last_pin [[$bank findITerm {rd_out[63]}] getBBox]
    set middle_y [expr {([$first_pin yMin] + [$last_pin yMax]) / 2}]
    set others 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {[regexp {\.read_word\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
            set pin [[$bank findITerm "rd_out\[$bit\]"] getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set x $column_x
        } else {
            set y [expr {$middle_y + $others * $row_height}]
            set x [expr {$column_x + $inward * round(1.5 * $dbu)}]
            incr others
        }
        if {$inward < 0} {
            set x [expr {$x - $width}]
        }
        set x [expr {$x / $site_width * $site_width}]
        set y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_bank_cells $inst
    }
}
puts "place: [llength $held_bank_cells] cells of [dict size $bank_cells] banks held beside their read pins"

# CROSSBAR UNIT
# The crossbar unit's flops are held in a block in the middle of the banks' address pins while the
# rest is placed, in the order that a placement by wirelength gives them. Left free, the unit went
# to x = 125 to 250 um, east of every bank, after the windows' logic that fills the free east arm
# (run r30a), and its forward path to bank 9 missed by 379 ps. From the block every address pin
# lies within the forward budget's 160 um. The placer's regions fail on this core (run r13b), so
# the flops are held in place instead and freed again after global placement. At 50 x 22 um the
# block held the flops at 0.74 of its area, and global routing overflowed around it (run r30b).
# The held flops count as fixed, and the placer fills the rest of the block to its target density
# with the unit's own logic. At 70 x 27 um that filled about 0.8 of its rows and held most of the
# overflow (run r38), so the block reaches up into the north arm as far as the forward budget
# allows.
global_placement -density $place_density
set crossbar_box {70.0 90.99 148.0 128.0}
set crossbar_flops {}
foreach inst [$block getInsts] {
    if {[crossbar_loop_cell [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend crossbar_flops [list $inst $x $y]
    }
}
if {![llength $crossbar_flops]} {
    error "place: no cell of the crossbar unit"
}
lassign [lmap edge $crossbar_box {expr {round($edge * $dbu)}}] box_x0 box_y0 box_x1 box_y1
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set rows [expr {($box_y1 - $box_y0) / $row_height}]
set per_row [expr {int(ceil([llength $crossbar_flops] / double($rows)))}]
set crossbar_flops [lsort -integer -index 2 $crossbar_flops]
set row 0
for {set first 0} {$first < [llength $crossbar_flops]} {incr first $per_row} {
    set chunk [lsort -integer -index 1 [lrange $crossbar_flops $first [expr {$first + $per_row - 1}]]]
    set width 0
    foreach item $chunk {
        incr width [[[lindex $item 0] getMaster] getWidth]
    }
    set gap [expr {max(0, ($box_x1 - $box_x0 - $width) / [llength $chunk])}]
    set x $box_x0
    foreach item $chunk {
        set inst [lindex $item 0]
        set x [expr {($x + $site_width / 2) / $site_width * $site_width}]
        $inst setLocation $x [expr {$box_y0 + $row * $row_height}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
    }
    incr row
}
puts "place: [llength $crossbar_flops] crossbar flops held in $row rows of $per_row"

# GLOBAL PLACEMENT
# A run that stops here (STOP_AFTER_GLOBAL) feeds only the checks of constraints, macros, supplies
# and scan, which do not read the timing weights. It places by wirelength alone, in about a minute
# against 25 for the timing-driven placement.
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -density $place_density \
        -timing_driven_net_reweight_overflow $timing_reweight_overflow
}
foreach item $crossbar_flops {
    [lindex $item 0] setPlacementStatus PLACED
}
foreach inst $held_bank_cells {
    $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
# Clock domain of a pin: the clock port found by walking back through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match *DFF* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_order_key {inst} {
    global dbu scan_band
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    set along [expr {$band % 2 ? 1e6 - $x : $x}]
    return [expr {$band * 1e7 + $along}]
}

# The flop that a synchronizer's first stage feeds, through at most a few gates of reset logic
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst || ![$iterm isInputSignal]} {
                    continue
                }
                if {[string match SDFH* [[$load getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $load
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "no second stage found for [$inst getName]"
}

# Scan flops of each domain in serpentine order over horizontal bands. A synchronizer's two stages
# travel as one unit, so the first stage feeds nothing but the second and never ends a chain.
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.stage1* [$inst getName]]} {
        lappend first_stages $inst
        lappend second_stages [second_stage $inst]
    }
}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $second_stages} {
        continue
    }
    set unit [list $inst]
    set pair [lsearch -exact $first_stages $inst]
    if {$pair >= 0} {
        lappend unit [lindex $second_stages $pair]
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $domain [list [scan_order_key $inst] $unit]
}

# cfg_clk flops lead, so only one chain changes domain
set units {}
set total 0
foreach domain [lsort [dict keys $domains]] {
    foreach entry [lsort -real -index 0 [dict get $domains $domain]] {
        lappend units [lindex $entry 1]
        incr total [llength [lindex $entry 1]]
    }
}
puts "scan: $total flops in [dict size $domains] domains ([join [dict keys $domains] {, }])"

# Chain lengths differ by at most one flop
set chains {}
set chain {}
set index 0
set capacity [expr {$total / $scan_chains + (0 < $total % $scan_chains)}]
while {[llength $units]} {
    set unit [lindex $units 0]
    if {[llength $unit] > $capacity - [llength $chain]} {
        set single [lsearch -exact [lmap candidate $units {llength $candidate}] 1]
        set unit [lindex $units $single]
        set units [lreplace $units $single $single]
    } else {
        set units [lrange $units 1 end]
    }
    lappend chain {*}$unit
    if {[llength $chain] == $capacity} {
        lappend chains $chain
        set chain {}
        incr index
        set left [expr {$total - [llength [concat {*}$chains]]}]
        if {$index < $scan_chains} {
            set capacity [expr {$left / ($scan_chains - $index) + (0 < $left % ($scan_chains - $index))}]
        }
    }
}
if {[llength $chain]} {
    lappend chains $chain
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A negative-level lockup latch on the launching clock holds data for half a cycle where a chain
# crosses from one clock domain to the other
set lockups 0
set chain_index 0
set fh [open $report_dir/scan_chains.txt w]
foreach chain $chains {
    set previous_net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set previous_domain ""
    set previous_inst ""
    foreach inst $chain {
        set clock_net [[$inst findITerm CLK] getNet]
        set domain [clock_root $clock_net]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$lockups"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set previous_net [output_net $latch Q]
            puts $fh "lockup [$latch getName]"
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_domain $domain
        set previous_inst $inst
        puts $fh "$chain_index [$inst getName]"
    }

    # The scan output keeps its port buffer, whose input moves from the tie cell to the chain. An
    # AND gate with scan_en holds the port low outside shift, since most chains end on flops that
    # no reset reaches.
    set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain_index"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    $gate setLocation {*}[$port_buffer getLocation]
    $gate setPlacementStatus PLACED
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect [output_net $gate Y]
    puts "scan: chain $chain_index has [llength $chain] flops"
    incr chain_index
}
close $fh
puts "scan: $lockups lockup latches"
global_connect
write_checkpoint 5_1_global
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.txt

if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    # Global placement leaves cells off the rows, where their rail pins touch no rail, and a few in
    # the notch, so the supply and floorplan checks run on a legalized copy
    detailed_placement
    write_checkpoint 5_1_legal
    check_power_grid -net VDD
    check_power_grid -net VSS
    exit
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# The worst paths first, then every violating endpoint. After the path fixes only a few dozen
# endpoints fail, most on the grant loop's high-fanout nets, so the full repair with gate cloning
# is cheap here.
repair_timing -setup -repair_tns 0 -skip_gate_cloning
repair_timing -setup

# DETAILED PLACEMENT
global_connect
detailed_placement
check_placement -verbose
write_checkpoint 5_place

# REPORTS
estimate_parasitics -placement
foreach {corner path_delay} {ss max ff min} {
    report_checks -scenes $corner -path_delay $path_delay -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/place_${corner}_${path_delay}.rpt
}

# Stage 2 of the probe pipeline: the forward path into the bank address pins and the grant loop
# inside the crossbar unit
report_checks -scenes ss -path_delay max -to [get_pins g_bank*u_macro/addr_in*] \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/place_stage2_forward.rpt
report_checks -scenes ss -path_delay max -from [get_cells u_crossbar.*] -to [get_pins u_crossbar.*/D] \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/place_stage2_grant.rpt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/5_place.png
