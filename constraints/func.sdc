# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds scan shift and the reset-synchronizer bypass off. The flow leaves them free
# and times them as core_clk inputs below, so that they get buffer trees.
if {!([info exists ::test_controls_free] && $::test_controls_free)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# CORE_CLK: LIST IN AND REQUEST OUT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" {list_* req_*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {list_* req_*}]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" {list_* req_*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {list_* req_*}]

# CORE_CLK: RESULT OUT
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" res_*]

# CORE_CLK: SCAN DATA
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# CORE_CLK: TEST CONTROLS IN THE FLOW
# Like the other ports, their budgets count from the clock's mean arrival at the registers, as in
# shift mode, so that the built tree's latency is not taken for a hold miss at every flop
if {[info exists ::test_controls_free] && $::test_controls_free} {
    set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
}

# CFG_CLK: CONTROL PORT
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 2200 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$cfg_outside -max 2200 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" csr_*]

source constraints/crossings.sdc

# CONTROL BRIDGE HELD WORDS
# The bridge loads address, write data and direction with the request level and holds them until
# the acknowledge. The core reads them only under access_valid, three core cycles after the
# request first reaches its synchronizer, so each word is bounded to two core periods without
# clock latency, which leaves a period for the two trees' insertion difference. They change only
# while the core ignores them, so they get no hold check and no hold buffers.
set held_words [get_pins {access_addr*/CLK access_wdata*/CLK access_write*/CLK}]
set_max_delay -ignore_clock_latency 2000 -from $held_words -to [get_clocks core_clk]
set_false_path -hold -from $held_words -to [get_clocks core_clk]

# The core loads its read data with the acknowledge level and holds it until the next access. The
# control side loads it two control cycles after the acknowledge first reaches its synchronizer,
# so the same bound and reason apply.
set held_read_data [get_pins u_bridge.core_read_data*/CLK]
set_max_delay -ignore_clock_latency 2000 -from $held_read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]

# SCAN LOCKUP LATCHES
# A lockup latch drives only the SI pin of the core_clk flop after it. Functional mode holds
# scan_en low, so that pin is never selected, and the latch's cfg_clk launch is asynchronous to
# core_clk here. The path is bounded to one core period without clock latency, like the other
# crossings, and gets no hold check. Shift mode times it with both clocks from one edge. The
# latches are made at placement, so the netlist before it has none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay -ignore_clock_latency 1000 -from $lockup_latches -to [get_clocks core_clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks core_clk]
}

# RESETS
# The reset ports are asynchronous and reach only the first stages of the reset synchronizers while
# scan_mode is low. A zero input delay gives those endpoints a clocked launch, so that the bounds
# below are checked instead of being reported as unconstrained.
# Counted from the clock's mean arrival at the registers, as in shift mode, where scan_mode takes the
# ports around the synchronizers to the registers themselves.
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$cfg_outside [get_ports cfg_rst_n]

set core_reset_first_stages [get_pins {u_core_reset.stage1*/D u_core_reset_cfg.stage1*/D}]
# The core reset is asynchronous to both clocks and enters only synchronizer first stages
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to $core_reset_first_stages
# No hold check on an asynchronous reset into a synchronizer, whose second stage resolves it
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first_stages

set cfg_reset_first_stage [get_pins u_cfg_reset.stage1*/D]
# The control reset is asynchronous to cfg_clk and enters only its synchronizer's first stage
set_max_delay -ignore_clock_latency 1000 -from [get_ports cfg_rst_n] -to $cfg_reset_first_stage
# No hold check on an asynchronous reset into a synchronizer, whose second stage resolves it
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_first_stage
