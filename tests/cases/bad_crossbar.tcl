# Two bad placements of the crossbar unit: every cell at the west end of the north arm, about 250 um
# from the east banks, and every second cell there, which spreads the unit over 120 um
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
file mkdir $build_dir/cases
foreach {case step} {bad_crossbar 1 bad_crossbar_spread 2} {
    read_db $build_dir/5_1_legal.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set index 0
    foreach inst [$block getInsts] {
        if {[string match u_crossbar.* [$inst getName]] && [incr index] % $step == 0} {
            $inst setLocation [expr {6 * $dbu}] [expr {140 * $dbu}]
            incr moved
        }
    }
    puts "$case: moved $moved crossbar cells to (6, 140)"
    write_db $build_dir/cases/$case.odb
    odb::dbChip_destroy [$block getChip]
}
