# Writes flow/wire_rc_route.tcl from the kit's extraction rules. Run from the repository root:
#   openroad -no_init -exit scripts/layer_rc.tcl
source flow/settings.tcl
set folder $build_dir/layer_rc
file mkdir $folder

# PATTERN
# Each layer gets a 20 um victim with two neighbours at minimum pitch on either side, and every
# other layer up to M8 is drawn on every second track across it, in its own direction.
set layers {M1 M2 M3 M4 M5 M6 M7 M8}
set pattern_length 20.0
set band 3.0
set nets {}

proc dbu {value} {
    return [expr {round($value * 1000)}]
}

proc wire {name layer x0 y0 x1 y1} {
    global nets
    lappend nets "- $name + ROUTED $layer ( [dbu $x0] [dbu $y0] ) ( [dbu $x1] [dbu $y1] ) ;"
}

proc layer_shape {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    return [list $direction [expr {[$layer getWidth] / 1000.0}] [expr {[$layer getPitch] / 1000.0}]]
}

read_lef $tech_lef
set signal_range [lrange $layers [lsearch $layers [lindex $signal_layers 0]] [lsearch $layers [lindex $signal_layers 1]]]
foreach victim $signal_range {
    lassign [layer_shape $victim] direction width pitch
    set x_origin [expr {10 + 40 * [lsearch $signal_range $victim]}]
    set y_origin 10.0
    set centre 5.0
    for {set track -2} {$track <= 2} {incr track} {
        set name [expr {$track == 0 ? "victim_$victim" : "side_${victim}_[expr {$track + 2}]"}]
        set offset [expr {$centre + $track * $pitch}]
        if {$direction eq "H"} {
            wire $name $victim $x_origin [expr {$y_origin + $offset}] [expr {$x_origin + $pattern_length}] [expr {$y_origin + $offset}]
        } else {
            wire $name $victim [expr {$x_origin + $offset}] $y_origin [expr {$x_origin + $offset}] [expr {$y_origin + $pattern_length}]
        }
    }
    foreach other $layers {
        if {$other eq $victim} {
            continue
        }
        lassign [layer_shape $other] other_direction other_width other_pitch
        if {$other_direction eq $direction} {
            set tracks [expr {int(2 * $band / $other_pitch)}]
        } else {
            set tracks [expr {int($pattern_length / $other_pitch)}]
        }
        for {set track 0} {$track < $tracks} {incr track 2} {
            set name fill_${victim}_${other}_$track
            if {$other_direction eq $direction} {
                set offset [expr {$centre - $band + $track * $other_pitch}]
                set from 0.0
                set to $pattern_length
            } else {
                set offset [expr {($track + 0.5) * $other_pitch}]
                set from [expr {$centre - $band}]
                set to [expr {$centre + $band}]
            }
            if {$direction eq "H" && $other_direction eq "H"} {
                wire $name $other [expr {$x_origin + $from}] [expr {$y_origin + $offset}] [expr {$x_origin + $to}] [expr {$y_origin + $offset}]
            } elseif {$direction eq "H"} {
                wire $name $other [expr {$x_origin + $offset}] [expr {$y_origin + $from}] [expr {$x_origin + $offset}] [expr {$y_origin + $to}]
            } elseif {$other_direction eq "V"} {
                wire $name $other [expr {$x_origin + $offset}] [expr {$y_origin + $from}] [expr {$x_origin + $offset}] [expr {$y_origin + $to}]
            } else {
                wire $name $other [expr {$x_origin + $from}] [expr {$y_origin + $offset}] [expr {$x_origin + $to}] [expr {$y_origin + $offset}]
            }
        }
    }
}

set def [open $folder/pattern.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN layer_rc ;"
puts $def "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( [dbu 300] [dbu 60] ) ;"
puts $def "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $def

# EXTRACTION
# As in sign-off: the kit's rules, one corner, and the platform's resistance for each cut, since
# the rules hold none
set via_ohms {}
set file [open $platform_dir/setRC.tcl]
foreach {-> via kohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    dict set via_ohms $via [expr {$kohms * 1000}]
}
close $file
read_def $folder/pattern.def
dict for {via ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/pattern.spef

# Total capacitance and series resistance of each victim, per um
set file [open $folder/pattern.spef]
set spef [read $file]
close $file
set lines {"# Signal layers"}
foreach victim $signal_range {
    regexp -line "^\\*(\\d+) victim_$victim\$" $spef -> index
    set start [string first "*D_NET *$index " $spef]
    set body [string range $spef $start [string first "*END" $spef $start]-1]
    set picofarads [lindex $body 2]
    regexp {\*RES\n(.*)} $body -> resistors
    set ohms 0.0
    foreach resistor [split [string trim $resistors] \n] {
        set ohms [expr {$ohms + [lindex $resistor 3]}]
    }
    # kohm and fF per um, the units of the flow's libraries
    lappend lines [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $victim \
        [expr {$ohms / 1000 / $pattern_length}] [expr {$picofarads * 1000 / $pattern_length}]]
}
lappend lines "" "# Vias"
dict for {via ohms} $via_ohms {
    # From the pins on M1 up to the top signal layer
    if {[lsearch $signal_range M[expr {[string range $via 1 end] + 1}]] >= 0} {
        lappend lines [format "set_layer_rc -via %s -resistance %.4e" $via [expr {$ohms / 1000}]]
    }
}

set out [open flow/wire_rc_route.tcl w]
puts $out "# Generated by scripts/layer_rc.tcl. The kit's extraction, as sign-off runs it, of a minimum-width"
puts $out "# wire between neighbours at minimum spacing, with every other layer on half of its tracks. Cut"
puts $out "# resistances are the platform's."
puts $out [join $lines \n]
close $out
puts "layer_rc: flow/wire_rc_route.tcl written"
