source flow/settings.tcl
source flow/load.tcl
read_checkpoint 2_floorplan
set_thread_count $threads

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M2 rails reach the M9 straps through stacked vias, a few cuts wide to leave M3 to M7 tracks free.
# The stacks use the M8 to M9 cut pitch, which also meets the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $stack_columns

# MACRO GRID
# M8 runs parallel to the rails and would block the other net's stacks, so it is used only over the
# macros, where there are no rails. M5 straps pick up the macros' M4 supply bars.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M8 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
# Each M5 to M8 cut gets its own M6 pad. One pad across the 1.6 um M8 strap would be wrong-way M6,
# taller than the 0.64 um that M6.W.2 allows.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -split_cuts {M6 0.114}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# STACKS UNDER MACRO STRAPS
# pdngen stretches a macro's M8 strap across the whole M9 strap at the macro's edge, over rails
# whose stacks then put their own V8 cuts into the strap's via array (V8.S.1-2, V8.W.1). Those
# stacks lose their top via, since the M8 strap already joins them to the M9 strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps [dict create]
    set tops {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "M8"} {
                    lappend tops $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                for {set row [expr {[$box yMin] / $dbu}]} {$row <= [$box yMax] / $dbu} {incr row} {
                    dict lappend straps $row $strap
                }
            }
        }
    }
    foreach box $tops {
        set row [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {![dict exists $straps $row]} {
            continue
        }
        foreach strap [dict get $straps $row] {
            lassign $strap x0 y0 x1 y1
            if {[$box yMin] > $y0 && [$box yMax] < $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "pdn: $removed rail stacks end on macro M8 straps"

# STRAP ENDS INSIDE M9 STRAPS
# Where a macro M8 strap ends a few nm inside an M9 strap, pdngen builds a via with a negative
# enclosure, whose cuts stick out of the M9 strap (V8.AUX.1). These vias are removed, since the
# strap is also joined to M9 by a full array where it crosses the next M9 strap of its net.
set outside 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M8" || ![$via hasParams]} {
                continue
            }
            set params [$via getViaParams]
            set enclosure [expr {min([$params getXBottomEnclosure], [$params getYBottomEnclosure],
                [$params getXTopEnclosure], [$params getYTopEnclosure])}]
            if {$enclosure < 0} {
                odb::dbSBox_destroy $box
                incr outside
            }
        }
    }
}
puts "pdn: $outside M8 to M9 vias had cuts outside their straps"

# SINGLE-CUT STACKS BY MACRO PINS
# Rail stacks in front of a macro's pin edge or in a channel between macros keep one V2 and one V3
# cut, on an M3 track. Four cuts share a wrong-way M3 pad 0.37 um wide that closes 11 or 12 M3
# tracks at its rail, and runs r10 and r16 ended on router markers against such pads. The stacks
# stay, since in a channel they are the only ones of their rail segments.
# A gap under two strap pitches is a channel, because a rail segment across it meets at most two
# straps of its net, both inside the gap.
set channel_width [expr {round(2 * $strap_pitch * $dbu)}]

# A pin side is taken over its whole length, any other side only where a macro faces it
proc front_zone {box side boxes limit pins} {
    lassign $box x0 y0 x1 y1
    set gap $limit
    set span {}
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$side in {left right}} {
            set low [expr {max($y0, $oy0)}]
            set high [expr {min($y1, $oy1)}]
            set distance [expr {$side eq "left" ? $x0 - $ox1 : $ox0 - $x1}]
        } else {
            set low [expr {max($x0, $ox0)}]
            set high [expr {min($x1, $ox1)}]
            set distance [expr {$side eq "bottom" ? $y0 - $oy1 : $oy0 - $y1}]
        }
        if {$low >= $high || $distance < 0 || $distance > $gap} {
            continue
        }
        if {$distance < $gap || $span eq ""} {
            set gap $distance
            set span [list $low $high]
        } else {
            set span [list [expr {min([lindex $span 0], $low)}] [expr {max([lindex $span 1], $high)}]]
        }
    }
    if {$pins} {
        set span [expr {$side in {left right} ? [list $y0 $y1] : [list $x0 $x1]}]
    } elseif {$span eq "" || $gap >= $limit} {
        return {}
    }
    lassign $span low high
    switch $side {
        left {return [list [expr {$x0 - $gap}] $low $x0 $high]}
        right {return [list $x1 $low [expr {$x1 + $gap}] $high]}
        bottom {return [list $low [expr {$y0 - $gap}] $high $y0]}
        top {return [list $low $y1 $high [expr {$y1 + $gap}]]}
    }
}

set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros $inst
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Channels and pin edges
set zones {}
foreach macro $macros box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set pin_sides {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list left [expr {[$pin xMin] - $x0}] right [expr {$x1 - [$pin xMax]}] \
            bottom [expr {[$pin yMin] - $y0}] top [expr {$y1 - [$pin yMax]}]]
        lappend pin_sides [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
    set pin_sides [lsort -unique $pin_sides]
    foreach side {left right bottom top} {
        set zone [front_zone $box $side $macro_boxes $channel_width [expr {$side in $pin_sides}]]
        if {$zone ne ""} {
            lappend zones $zone
        }
    }
}

# Rail stacks
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set lower_cuts {}
set upper_cuts [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$via getTopLayer] eq $m3} {
                lappend lower_cuts $box
            } elseif {[$via getBottomLayer] eq $m3} {
                dict set upper_cuts $center $box
            }
        }
    }
}

# Single-cut vias
# The V3 pad is made tall enough for the M3 minimum area, since one cut's enclosure alone leaves
# it short of that area.
set pad_width [$m3 getWidth]
set pad_height [expr {2 * int(ceil([$m3 getArea] * $dbu * $dbu / $pad_width / 2))}]
set v2_params [[[lindex $lower_cuts 0] getBlockVia] getViaParams]
$v2_params setNumCutCols 1
$v2_params setXTopEnclosure [expr {($pad_width - [$v2_params getXCutSize]) / 2}]
set v2_single [odb::dbVia_create $block rail_stack_v2_single]
$v2_single setViaParams $v2_params
set v3_params [[[dict get $upper_cuts [lindex [dict keys $upper_cuts] 0]] getBlockVia] getViaParams]
$v3_params setNumCutCols 1
$v3_params setXBottomEnclosure [expr {($pad_width - [$v3_params getXCutSize]) / 2}]
$v3_params setYBottomEnclosure [expr {($pad_height - [$v3_params getYCutSize]) / 2}]
set v3_single [odb::dbVia_create $block rail_stack_v3_single]
$v3_single setViaParams $v3_params

# Cuts moved onto the nearest M3 track
lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_step
set narrowed 0
foreach box $lower_cuts {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x > $zx0 && $x < $zx1 && $y > $zy0 && $y < $zy1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        continue
    }
    set upper [dict get $upper_cuts [list $x $y]]
    set swire [$box getSWire]
    set shape [$box getWireShapeType]
    set track_x [expr {$track_origin + round(double($x - $track_origin) / $track_step) * $track_step}]
    odb::dbSBox_destroy $box
    odb::dbSBox_destroy $upper
    odb::dbSBox_create $swire $v2_single $track_x $y $shape
    odb::dbSBox_create $swire $v3_single $track_x $y $shape
    incr narrowed
}
puts "pdn: $narrowed of [llength $lower_cuts] rail stacks have single-cut M3 pads by macro pins"

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 3_pdn
