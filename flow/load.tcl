proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs corner_names
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach lib [concat [liberty_files $corner] [macro_liberty_files]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_checkpoint {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
}

proc write_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Extracted parasitics are written once and read back for every corner, since the timer does not
# take them from the extractor on its own
proc read_extracted_parasitics {name} {
    global build_dir platform_dir corner_names
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner $corner_names {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

proc crossbar_loop_cell {name} {
    global crossbar_loop_cells crossbar_window_registers
    foreach pattern $crossbar_window_registers {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    foreach pattern $crossbar_loop_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
