source constraints/nbfe_func.sdc

# Each delay below is issued again without -add_delay, which replaces the maximum of the same clock and reference pin
# and keeps the minimum.

# demodulator stream
set_output_delay {*}$core_edge -max [expr {0.52 * $core_period}] $demod_outputs

# grants
set_input_delay {*}$core_edge -max [expr {0.55 * $core_period}] [get_ports {grant_valid grant_data[*]}]
