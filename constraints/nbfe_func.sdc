# core_clk at 122.88 MHz, four times the DFE sample rate (specification, speed grade 122.88 MHz); every bound of one core
# period below follows it
set core_period 8.138
set ring_period 40.0

# External delays of the core-clock ports are the neighbours' logic and wires, which keep their 117.5 MHz times when the
# clock gets faster: each is the larger of the specification's stated time and its share of 8.51 ns.
set dfe_delay 3.404
set pass_delay 4.26
set grant_delay 3.83
set demod_delay 3.404
set test_delay 3.404

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock gates before the tree
# An ideal clock reaches a gate's latch together with its bank, which would time the enable against the full period.
# Until the tree is built, each gate's clock pin is set early by the latency of the subtree that it drives, as the
# specification derives it, and its output pin back to zero, because an ideal latency on a pin also reaches every
# register behind it. The flow removes these latencies once the tree is built.
set unit_gate_lead 1.5
set bank_gate_lead 0.85
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set name [get_full_name $gate]
        set lead [expr {[string match */u_clock_gate/* $name] ? $unit_gate_lead : $bank_gate_lead}]
        set_clock_latency [expr {-$lead}] [get_pins $name/CLK]
        set_clock_latency 0.0 [get_pins $name/GCLK]
    }
}

source constraints/nbfe_ports.tcl

# test controls
# Scan and test are off in operation. The implementation flow sets NBFE_SCAN_FREE to leave scan_en free, so that shift
# paths get hold repair, but keeps test_mode off, because the reset bypass that it selects is timed in the scan mode only.
if {[info exists ::env(NBFE_SCAN_FREE)] && $::env(NBFE_SCAN_FREE)} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 $test_controls
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# DFE stream
set_input_delay {*}$core_edge -max $dfe_delay $dfe_inputs
set_input_delay {*}$core_edge -min 0.0 $dfe_inputs

# pass-through bus
set_input_delay {*}$core_edge -max $pass_delay $pass_inputs
set_input_delay {*}$core_edge -min 0.0 $pass_inputs
set_output_delay {*}$core_edge -max $pass_delay $pass_outputs
set_output_delay {*}$core_edge -min 0.0 $pass_outputs

# grants and subframe strobe
set_input_delay {*}$core_edge -max $grant_delay $grant_inputs
set_input_delay {*}$core_edge -min 0.0 $grant_inputs
set_output_delay {*}$core_edge -max $grant_delay $grant_outputs
set_output_delay {*}$core_edge -min 0.0 $grant_outputs

# demodulator stream
set_input_delay {*}$core_edge -max $demod_delay $demod_inputs
set_input_delay {*}$core_edge -min 0.0 $demod_inputs
set_output_delay {*}$core_edge -max $demod_delay $demod_outputs
set_output_delay {*}$core_edge -min 0.0 $demod_outputs

# register ring
set_input_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# test ports
set_input_delay {*}$core_edge -max $test_delay [concat $test_controls $core_chain_in]
set_input_delay {*}$core_edge -min 0.0 [concat $test_controls $core_chain_in]
set_output_delay {*}$core_edge -max $test_delay $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out

# The flow leaves scan_en free only for hold repair of the shift paths. Its setup belongs to the scan mode, which times
# it at 40 ns, so the flow does not size the enable tree for the functional period.
if {[info exists ::env(NBFE_SCAN_FREE)] && $::env(NBFE_SCAN_FREE)} {
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_chain_in
set_input_delay {*}$ring_edge -min 0.0 $ring_chain_in
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_chain_out
set_output_delay {*}$ring_edge -min 0.0 $ring_chain_out

# resets
# Both resets are asserted asynchronously, so their input delay is zero against the ideal clock rather than a budget from
# the mean arrival, and each must reach every register within one core period of its pin.
set_input_delay 0.0 -clock core_clk $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# release goes through each domain's synchronizer, so the pin has no hold check
set_false_path -hold -from $reset_ports

# ring and core crossings
# handshake toggles pass two-stage synchronizers, and the held address and data are read only after a toggle arrives, so each crossing is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check on the synchronized toggles and held data
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# acknowledge toggle, read data and the synchronized core reset return to ring_clk under the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check on the return path
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
