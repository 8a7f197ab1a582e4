set usage {usage: CLOCK_DB=... CLOCK_SDC=... CLOCK_CORNER=... CLOCK_LIBS=... CLOCK_TSV=... \
         openroad -exit -no_init scripts/clock_tree.tcl

  CLOCK_DB      database after the clock tree or after routing (.odb)
  CLOCK_SDC     functional-mode constraints
  CLOCK_CORNER  corner name (slow, fast)
  CLOCK_LIBS    Liberty files of that corner, separated by spaces, standard cells first, because the
                first file read sets the defaults of the analysis
  CLOCK_SPEF    extracted parasitics of that corner (optional; without it they are estimated from placement)
  CLOCK_RC      Tcl file with the wire RC for that estimate (default: the platform's setRC.tcl)
  CLOCK_TSV     output file for scripts/clock_report.py

Writes the propagated arrival of core_clk at every register clock pin and every macro clock pin, with
the flops that launch each macro pin's inputs and capture its read data.}

proc fail {message} {
  puts stderr "clock_tree: $message"
  exit 1
}

# INPUTS
foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_LIBS CLOCK_TSV} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr $usage
    exit 2
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set rc_file [expr {[info exists ::env(CLOCK_RC)] ? $::env(CLOCK_RC) : "$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"}]
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBS) {*}$spef] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# DESIGN AT ONE CORNER
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
# The SDC is in ps and fF, whichever Liberty file comes first.
set_cmd_units -time ps -capacitance fF
read_db $::env(CLOCK_DB)

# The SDC times its ports from the built tree once this is set.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef -corner $corner $spef
} else {
  if {![file readable $rc_file]} { fail "cannot read $rc_file" }
  source $rc_file
  estimate_parasitics -placement
}

# Arrival queries crash on a timing graph that is not built yet (after read_spef).
sta::find_timing_cmd 1

proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no propagated arrival at [get_full_name $pin]"
  }
  return $arrival
}

# CLOCK SOURCE
if {[catch {get_clocks core_clk} clock] || [llength $clock] != 1} { fail "no clock core_clk in $::env(CLOCK_SDC)" }
set sources [get_property $clock sources]
if {[llength $sources] != 1} { fail "core_clk has [llength $sources] sources, expected one port" }
set source [lindex $sources 0]
# Insertion counts from the pin, so the outside driver's delay into the block's own wire and first
# buffer is left out: the source arrival is the earliest arrival at a load of the port's net
set source_loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "direction == input"]
if {[llength $source_loads] == 0} { fail "the net of [get_full_name $source] has no loads" }
set source_arrival [tcl::mathfunc::min {*}[lmap pin $source_loads {arrival_of $pin}]]

# LIBERTY CLOCK TREE DELAY
proc group_body {text head} {
  if {![regexp -indices $head $text found]} { return "" }
  set start [string first "\{" $text [lindex $found 1]]
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [string range $text $start+1 $i-1] } }
    }
  }
  fail "unbalanced group $head"
}

# Late delay inside the macro from its clock pin, from a max_clock_tree_path group, at the pin's slew.
proc liberty_tree_delay {pin} {
  set lib_cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set cell [get_name $lib_cell]
  set port [get_property $pin lib_pin_name]
  set lib_file [get_property [get_property $lib_cell library] filename]
  set text [exec zcat -f $lib_file]
  if {![regexp {time_unit\s*:\s*"?([0-9.]+)\s*(ns|ps)"?} $text -> size unit]} { fail "no time_unit in $lib_file" }
  set scale [expr {$size * ($unit eq "ns" ? 1000.0 : 1.0)}]

  set pin_text [group_body [group_body $text "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)"] "pin\\s*\\(\\s*\"?$port\"?\\s*\\)"]
  if {$pin_text eq ""} { fail "no pin $port of $cell in $lib_file" }
  foreach start [regexp -all -inline -indices {timing\s*\(\s*\)} $pin_text] {
    set timing [group_body [string range $pin_text [lindex $start 0] end] {timing\s*\(\s*\)}]
    if {![regexp {timing_type\s*:\s*"?max_clock_tree_path} $timing]} continue
    set table [group_body $timing {cell_rise\s*\([^)]*\)}]
    set number {[-+0-9.eE]+}
    if {![regexp {values\s*\(([^)]*)\)} $table -> rows]} { fail "no values in the clock tree path of $cell/$port" }
    set values [regexp -all -inline $number [join [regexp -all -inline {"[^"]*"} $rows]]]
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index]} {
      if {[llength $values] != 1} { fail "clock tree path of $cell/$port takes its index from a template" }
      return [expr {[lindex $values 0] * $scale}]
    }
    set index [regexp -all -inline $number $index]
    if {[llength $values] != [llength $index] || [llength $index] < 2} {
      fail "clock tree path table of $cell/$port is not one-dimensional"
    }
    set slew [expr {[get_property $pin slew_max_rise] / $scale}]
    set i 1
    while {$i < [llength $index] - 1 && $slew > [lindex $index $i]} { incr i }
    set x0 [lindex $index $i-1]; set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]; set y1 [lindex $values $i]
    return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) * $scale}]
  }
  return 0.0
}

# MACRO CLOCK PINS
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $macro_masters} continue
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    if {"core_clk" ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      fail "macro clock pin [get_full_name $pin] is not reached by core_clk"
    }
    lappend macro_pins $pin
  }
}
if {[llength $macro_pins] == 0} { fail "no macro clock pins found" }

# REGISTER CLOCK PINS
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} { lappend register_pins $pin }
}
if {[llength $register_pins] == 0} { fail "no register clock pins on core_clk" }

# TABLE
set out [open $::env(CLOCK_TSV) w]
puts $out "corner\t$corner"
puts $out "database\t$::env(CLOCK_DB)"
puts $out "parasitics\t[expr {$spef ne "" ? $spef : "estimated from placement"}]"
puts $out "source\t[get_full_name $source]\t[format %.2f $source_arrival]"

set clock_pins {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  dict set clock_pins $name 1
  puts $out "register\t$name\t[get_property [get_cells -of_objects $pin] ref_name]\t[format %.2f [arrival_of $pin]]"
}
foreach pin $macro_pins {
  dict set clock_pins [get_full_name $pin] 1
}

foreach pin $macro_pins {
  set name [get_full_name $pin]
  set inputs {}
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_property $edge to_pin]
    if {[get_property $to direction] eq "input"} { lappend inputs $to } else { lappend outputs $to }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  set internal [liberty_tree_delay $pin]
  set arrival [expr {[arrival_of $pin] + $internal}]
  puts $out [join [list macro $name [get_property [get_cells -of_objects $pin] ref_name] \
    [format %.2f $arrival] [format %.2f $internal] [llength $inputs] [llength $outputs]] \t]

  set launch {}
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $clock_pins $start_name]} { dict set launch $start_name 1 }
    }
  }
  set capture {}
  if {[llength $outputs] > 0} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      foreach edge [get_timing_edges -to $end] {
        set end_clock [get_full_name [get_property $edge from_pin]]
        if {[dict exists $clock_pins $end_clock]} { dict set capture $end_clock 1 }
      }
    }
  }
  foreach flop [dict keys $launch] { puts $out "launch\t$name\t$flop" }
  foreach flop [dict keys $capture] { puts $out "capture\t$name\t$flop" }
}

puts $out "end\t[llength $register_pins]\t[llength $macro_pins]"
close $out
puts "clock_tree: [llength $register_pins] register and [llength $macro_pins] macro clock pins written to $::env(CLOCK_TSV)"
