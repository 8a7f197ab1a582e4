source flow/settings.tcl
source flow/load.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Both grids hold every macro pin on an M4 or M5 track and every row on the site grid
set x_grid 0.432
set y_grid 2.16
set notch_width_share [expr {(1.0 - $notch_x_fraction) * (1.0 - $notch_y_fraction)}]
if {$die_width eq ""} {
    # Solve (a H - 2m)(H - 2m) - a H^2 share = area for H, with a the aspect ratio
    set target [expr {($cell_area + $macro_area) / $utilization}]
    set m $core_margin
    set a [expr {$aspect_ratio * (1.0 - $notch_width_share)}]
    set b [expr {-2.0 * $m * ($aspect_ratio + 1.0)}]
    set c [expr {4.0 * $m * $m - $target}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set die_height [snap_up $height $y_grid]
    set die_width [snap_up [expr {$aspect_ratio * $height}] $x_grid]
}
set notch_x [snap_down [expr {$notch_x_fraction * $die_width}] $x_grid]
set notch_y [snap_down [expr {$notch_y_fraction * $die_height}] $y_grid]

set m $core_margin
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $m
set core_bottom $m
set core_right [expr {$die_width - $m}]
set core_top [expr {$die_height - $m}]
set notch_core_x [expr {$notch_x - $m}]
set notch_core_y [expr {$notch_y - $m}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_core_y \
    $notch_core_x $notch_core_y $notch_core_x $core_top $core_left $core_top]
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
    - ($core_right - $notch_core_x) * ($core_top - $notch_core_y)}]
puts [format "outline: die %.3f x %.3f um, notch corner (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]
puts [format "outline: cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.3f" \
    $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]

# NOTCH KEEP-OUT
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# MACROS
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Sizes are rounded up to the grid, so neighbours never overlap
proc master_size {master_name} {
    global x_grid y_grid
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [snap_up [expr {[$master getWidth] / double($dbu)}] $x_grid] [snap_up [expr {[$master getHeight] / double($dbu)}] $y_grid]
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Frontier banks: two rows of eight, facing pairs around read channels
# The rows stand on the south edge, so that a band of rows runs between their tops and the north
# arm. Every wire between the arms passes the notch corner, and with the rows under the north arm
# (through run r34) only the 4.4 um beside bank 7 was open on every layer there: global routing
# overflowed at the corner on the nets of the windows that placement puts in the east arm.
set bank_channel 16.416
set banks [instances_of fakeram_256x64]
lassign [master_size fakeram_256x64] bank_width bank_height
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
set stack_bottom $core_bottom
foreach name $banks {
    set index [lsearch -exact $banks $name]
    set column [expr {$index % 8}]
    set row [expr {1 - $index / 8}]
    set x [expr {$core_left + ($column / 2) * $pair_pitch + ($column % 2) * ($bank_width + $bank_channel)}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    place_fixed $name $x [expr {$stack_bottom + $row * $bank_height}] $orientation
}
set bank_right [expr {$core_left + 4 * $pair_pitch}]

# Segment buffers: along the north edge, pins west into each lane's channel
set buffers [instances_of fakeram7_64x256]
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set arm_width [expr {$notch_core_x - $core_left}]
set lane_channel [snap_down [expr {($arm_width - [llength $buffers] * $buffer_width) / [llength $buffers]}] $x_grid]
set buffer_y [snap_down [expr {$core_top - $buffer_height}] $y_grid]
foreach name $buffers {
    set index [lsearch -exact $buffers $name]
    set x [expr {$core_left + $lane_channel + $index * ($buffer_width + $lane_channel)}]
    place_fixed $name $x $buffer_y R0
}

# Bitmaps: east end of the notch's south edge, pins west
# Every wire between the north arm and the east arm passes the notch corner, beside bank 7, and
# there the bitmaps would block M2 to M4 over 28 um of height (run r31's global route overflowed
# on M6 over both), so they sit at the far end of the request pins.
set regfile_channel 17.28
set regfiles [instances_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
set regfile_y [snap_down [expr {$notch_core_y - $regfile_height}] $y_grid]
set regfile_count [llength $regfiles]
foreach name $regfiles {
    set index [lsearch -exact $regfiles $name]
    set from_right [expr {($regfile_count - $index) * $regfile_width + ($regfile_count - 1 - $index) * $regfile_channel}]
    set x [snap_down [expr {$core_right - $regfile_channel - $from_right}] $x_grid]
    place_fixed $name $x $regfile_y R0
}

# TAPS AND HALOS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Ports are spread evenly over one edge segment, on that edge's layer and track grid, with the
# pin's centre half its length inside the die
proc place_edge_pins {ports edge from to position} {
    global pin_layer_horizontal pin_layer_vertical
    set count [llength $ports]
    set length 0.192
    set inward [dict get {west 1 south 1 notch_west -1 notch_south -1} $edge]
    set depth [expr {$position + $inward * $length / 2}]
    set pitch 0.048
    set offset 0.012
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge in {west notch_west}} {
            place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $depth $along] \
                -pin_size [list $length 0.024]
        } else {
            place_pin -pin_name $port -layer $pin_layer_vertical -location [list $along $depth] \
                -pin_size [list 0.024 $length]
        }
        incr index
    }
}

proc ports_of {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} { lappend names $name }
        }
    }
    return [lsort -dictionary $names]
}

# The control port takes the east end of the south edge, since the bank rows cover its west part
set control_width 58.0
place_edge_pins [ports_of res_*] south $notch_x [expr {$core_right - $control_width - 4.0}] 0
place_edge_pins [ports_of cfg_clk cfg_rst_n core_rst_n csr_*] south [expr {$core_right - $control_width}] $core_right 0
place_edge_pins [ports_of list_*] notch_west [expr {$notch_y + $m}] $core_top $notch_x
place_edge_pins [ports_of req_*] notch_south [expr {$notch_x + 2 * $m}] $core_right $notch_y
place_edge_pins [ports_of scan_*] west $core_bottom $core_top 0
place_edge_pins [ports_of core_clk] notch_south $notch_x [expr {$notch_x + 2 * $m}] $notch_y

write_checkpoint 2_floorplan
