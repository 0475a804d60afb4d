# port groups
set clock_ports [get_ports {core_clk ring_clk}]
set reset_ports [get_ports {core_rst_n ring_rst_n}]

set dfe_inputs [get_ports {dfe_tvalid dfe_tdata[*]}]
set pass_inputs [get_ports {pt_in[*]}]
set pass_outputs [get_ports {pt_out[*]}]
set grant_inputs [get_ports {grant_valid grant_data[*] sf_strobe}]
set grant_outputs [get_ports {grant_ready}]
set demod_inputs [get_ports {demod_tready}]
set demod_outputs [get_ports {demod_tvalid demod_tlast demod_tdata[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set test_controls [get_ports {test_mode scan_en}]
set ring_chain_in [get_ports {scan_in[11]}]
set ring_chain_out [get_ports {scan_out[11]}]
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_chain_in [get_ports "scan_in\[$chain\]"]
    lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
