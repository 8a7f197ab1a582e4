yosys -import
source flow/settings.tcl

set netlist $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
set slow_libs [liberty_files ss]
foreach lib [concat $slow_libs [macro_liberty_files]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# The crossbar unit and each lane are mapped as modules of their own, the rest flat. ABC recovers
# area on every path up to the longest path of what it maps, and mapped with the rest, the unit's
# grant loop came out 745 ps deep without wires against 444 ps alone. A lane keeps its decoder and
# window together, since a path between them that crosses a module boundary is mapped without its
# arrival time.
read_slang -D SYNTHESIS --keep-hierarchy --top $design --ignore-assertions -j $threads {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -mod -set keep_hierarchy 1 probe_crossbar* {lane$*}
flatten

# Register arrays are mapped to flops word by word before synthesis can merge their words into one,
# so that each flop keeps the RTL's word and bit, as the proof against the RTL names them
yosys proc -norom
memory_collect
memory_map
opt_clean

synth -top $design -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine:check
opt -purge

# Flops are named after their registers, which keeps equivalence points readable
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_[lindex $vt_flavours 0]_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell [lindex $min_buffer 0]"
puts $fh "set_load 3.9"
close $fh

# An empty adder map lets ABC choose every carry cell by delay
set abc_script "+strash;&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $constraints -D $clock_period_ps
setattr -mod -unset keep_hierarchy probe_crossbar* {lane$*}
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib [macro_liberty_files] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $netlist
