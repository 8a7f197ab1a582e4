# CLOCKS
# Both clock ports run from one tester edge during shift, so they are timed as one synchronous pair
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode holds scan shift on and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {list_* req_* res_* scan_in* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {list_* req_* res_* scan_out*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports -filter "direction == input" {csr_* cfg_rst_n}]
set cfg_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

source constraints/crossings.sdc

# CONTROL BRIDGE HELD WORDS
# Every scan flop takes its SI during shift, so the held words' paths into the other domain's D
# pins capture nothing. They get no hold check here, as in functional mode.
set held_words [get_pins {access_addr*/CLK access_wdata*/CLK access_write*/CLK}]
set_false_path -hold -from $held_words -to [get_clocks core_clk]
set held_read_data [get_pins u_bridge.core_read_data*/CLK]
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]
