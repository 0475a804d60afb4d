set core_period 40.0
set ring_period 40.0
set crossing_bound 8.138

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/nbfe_ports.tcl

# test controls
# scan shift: every flip-flop shifts, every clock gate is open and the resets bypass their synchronizers
set_case_analysis 1 $test_controls

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# scan chains
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_chain_in
set_input_delay {*}$core_edge -min 0.0 $core_chain_in
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out
set_input_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_chain_in
set_input_delay {*}$ring_edge -min 0.0 $ring_chain_in
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_chain_out
set_output_delay {*}$ring_edge -min 0.0 $ring_chain_out

# core_clk ports
set core_inputs [concat $dfe_inputs $pass_inputs $grant_inputs $demod_inputs $test_controls]
set core_outputs [concat $pass_outputs $grant_outputs $demod_outputs]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ring_clk ports
set_input_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# resets
# In scan the resets drive every register straight from the pins. As asynchronous inputs their input delay is zero
# against the ideal clock rather than a budget from the mean arrival, and each must arrive within one core period of
# its pin.
set_input_delay 0.0 -clock core_clk $reset_ports
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# the resets are held inactive during shift, so the pins have no hold check
set_false_path -hold -from $reset_ports

# ring and core crossings
# the ring domain shifts on its own chain and the two clocks come from separate tester channels, so the functional crossings keep their functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check on the synchronized toggles and held data
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the return path into ring_clk keeps the same bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check on the return path
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
