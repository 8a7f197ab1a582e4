# PLATFORM
set design bfs_checker
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# The first flavour gives the flops, clock buffers and clock gates
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set corner_names {ss ff}
set corner_tag [dict create ss SS ff FF]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    set tag [string map {VT ""} $flavour]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

proc liberty_files {corner} {
    global platform_dir vt_flavours corner_tag
    set tag [dict get $corner_tag $corner]
    set lib $platform_dir/lib/NLDM
    set files {}
    foreach flavour $vt_flavours {
        lappend files $lib/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend files $lib/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

proc macro_liberty_files {} {
    global platform_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# SYNTHESIS
set clock_period_ps 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# The outline followed from the netlist at 52% starting utilization until RTL freeze, and is
# fixed at the frozen RTL's (commit b1bfaee: 106,054 cells, L core 59,811.1 um2)
set utilization 0.52
set aspect_ratio 1.6
set notch_x_fraction 0.6
set notch_y_fraction 0.55
set die_width 349.056
set die_height 218.160
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M2 M7}
# Trunk and branch nets only. Nets that drive registers or clock gates use the signal layers.
set clock_layers {M6 M7}
set power_layers {M8 M9}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PDN
set rail_width 0.018
set strap_width 1.6
set strap_pitch 10.8
set stack_columns 4

# SCAN
set scan_chains 12
set scan_band 10.8
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
# The crossbar unit's registers towards the windows take no grant, so only the rest of the unit is
# held in its block and fed from its own clock tap
set crossbar_loop_cells {u_crossbar.*}
set crossbar_window_registers {u_crossbar.port_banks* u_crossbar.return_* u_crossbar.slot_busy*}
# One timing reweight, late in the spread, halves the run time of the first placement
set timing_reweight_overflow {30}

# TIMING REPAIR
# Run r12's repair to 15 ps took 8,592 hold buffers against 5,095 at 10 ps (r11), and its global
# route then ended in congestion (GRT-0116)
set hold_margin_ps 10
set hold_buffer_percent 20

# ROUTING
# A quarter of each layer's tracks is held back, as the platform does
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Every threshold voltage's fillers, since the filler placer fills each implant with its own
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
