source constraints/nbfe_func.sdc

# Each delay below is issued again without -add_delay, which replaces the maximum of the same clock and reference pin
# and keeps the minimum.

# Revision B's budgets keep their 117.5 MHz times as revision A's do: each is the larger of the stated time and its share
# of 8.51 ns (52% and 55%).

# demodulator stream
set_output_delay {*}$core_edge -max 4.43 $demod_outputs

# grants
set_input_delay {*}$core_edge -max 4.681 [get_ports {grant_valid grant_data[*]}]
