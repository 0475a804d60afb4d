Worst timing paths
==================

This page is written by scripts/worst_paths.py from the sign-off folders named below, and is not edited by hand.

The worst timing paths of revision A and revision B of nbfe are read here from the sign-off runs release-16a and release-16b. The worst functional setup slack at slow_1p08V_125C is +0.3951 ns in both, and the worst functional hold slack at fast_1p32V_m40C is +0.0518 ns in both. In scan shift the worst setup slack is +1.0786 ns in both and the worst hold slack +0.0518 ns in both. Every path listed meets its check.

The paths are taken from the sign-off reports as they stand, without running the timer again. Each report holds the worst paths of every path group, so the worst paths of all groups are among them, and each path chosen is checked against the endpoint slacks that the same timer run listed (sta.tsv). The units of a path are the RTL instances at the top of the hierarchy that its cells belong to, in order, with the top-level buffers left out. Its stages are the cells between start point and end point. Buffers and delay cells count as wire and the other cells as logic, because the reports list no input pins and so do not split a stage into net and cell delay. Clock skew is the capture clock latency less the launch latency, with the reconvergence pessimism credited.

Revision A (release-16a)
------------------------

Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, from the reports of release-16a.

=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================
Kind           Start                                                                  End                                                                    Slack ns  Units crossed                      Limited by
=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================
func setup     ``g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_``                     ``g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_``  +0.3951   channel 0                          logic depth (23 stages, 20 logic, 17 of drive 1, 4.41 of 6.40 ns in logic), skew costs 0.719 ns
func setup     ``u_fft/u_sequencer/tag_position[6]$_DFF_P_``                          ``u_fft/u_butterfly/sine[1]$_DFF_P_``                                  +0.3972   FFT                                logic depth (21 stages, 19 logic, 20 of drive 1, 5.17 of 6.27 ns in logic), skew costs 0.676 ns
func setup     ``g_channel[0].u_channel/u_nco/cosine_due$_DFF_PN0_``                  ``g_channel[0].u_channel/u_nco/cosine[15]$_DFF_PN0_``                  +0.5084   channel 0                          logic depth (22 stages, 17 logic, 18 of drive 1, 4.44 of 7.00 ns in logic)
func setup     ``g_accumulator[0].u_accumulator/u_ram/read_data[8]$_DFF_P_``          ``g_accumulator[0].u_accumulator/buffer_data[31]$_DFF_P_``             +0.5355   accumulator 0                      logic depth (38 stages, 38 logic, 18 of drive 1, 5.10 of 6.30 ns in logic), skew costs 0.693 ns
func setup     ``u_fft/u_sequencer/tag_position[6]$_DFF_P_``                          ``u_fft/u_butterfly/cosine_early[1]$_DFF_P_``                          +0.5453   FFT                                logic depth (21 stages, 19 logic, 20 of drive 1, 5.17 of 6.27 ns in logic), skew costs 0.528 ns
scan recovery  ``core_rst_n``                                                         ``u_combiner/u_dmrs/error[7]$_DFF_PN0_``                               +1.0786   core reset synchronizer, combiner  long net (13 buffers, 6.21 of 6.74 ns in buffers and wires, fanout tree), 8.14 ns bound
func hold      ``g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_``  ``g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_``                    +0.0518   channel 1, capture port 3          clock skew (capture 0.224 ns after launch), 2 stages, 0.227 ns
func hold      ``u_dfe_rx/beat_data[14]$_DFF_P_``                                     ``u_dfe_rx/pin_data[2]$_DFF_P_``                                       +0.0555   DFE input                          clock skew (capture 0.125 ns after launch), 0 stages, 0.135 ns
func hold      ``u_combiner/u_rotator/u_multiplier_q/product[12]$_DFFE_PP_``          ``u_demod_tx/skid_data[36]$_DFFE_PP_``                                 +0.0574   combiner, demodulator output       clock skew (capture 0.142 ns after launch), 0 stages, 0.151 ns
func hold      ``g_channel[0].u_channel/u_mixer/sample[46]$_DFF_PN0_``                ``u_dfe_rx/pin_data[5]$_DFF_P_``                                       +0.0622   channel 0, DFE input               clock skew (capture 0.122 ns after launch), 0 stages, 0.138 ns
func hold      ``u_dfe_rx/beat_data[9]$_DFF_P_``                                      ``u_dfe_rx/pin_data[7]$_DFF_P_``                                       +0.0623   DFE input                          clock skew (capture 0.123 ns after launch), 0 stages, 0.139 ns
scan hold      ``g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_``  ``g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_``                    +0.0518   channel 1, capture port 3          clock skew (capture 0.224 ns after launch), 2 stages, 0.227 ns
=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================

The worst slack of each kind equals the timer's worst slack for that mode and corner (sta.tsv) and the figure published by sign-off (report.json):

==========  ===============  =========  ==========  ==============  =====
Kind        Corner           Report ns  sta.tsv ns  report.json ns  Equal
==========  ===============  =========  ==========  ==============  =====
func setup  slow_1p08V_125C  +0.3951    +0.395090   +0.395090       yes
scan setup  slow_1p08V_125C  +1.0786    +1.078607   +1.078607       yes
func hold   fast_1p32V_m40C  +0.0518    +0.051840   +0.051840       yes
scan hold   fast_1p32V_m40C  +0.0518    +0.051836   +0.051836       yes
==========  ===============  =========  ==========  ==============  =====

Worst functional setup path, from timing/func/slow_1p08V_125C/setup.rpt of release-16a (lines 559 to 636)::

    Startpoint: g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0554    0.0060    2.6843 ^ g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8   62.1525    0.4019    0.6069    3.2913 ^ g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   66.5735    0.4260    0.5247    3.8160 ^ g_channel[0].u_channel/u_mixer/place21209/X (sg13g2_buf_1)
        [21 rows left out]
         1    3.6126    0.1315    0.2145    9.0870 v g_channel[0].u_channel/u_mixer/u_i_sine/_3875_/Y (sg13g2_a21oi_1)
                        0.1315    0.0003    9.0872 v g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            9.0872   data arrival time
                        0.0748    0.0039   10.0116 ^ g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600    9.7516   clock uncertainty
                                  0.0916    9.8432   clock reconvergence pessimism
                                 -0.3609    9.4823   library setup time
                                            9.4823   data required time
                                            0.3951   slack (MET)

Worst scan setup path, from timing/scan/slow_1p08V_125C/setup.rpt of release-16a (lines 1 to 36)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_combiner/u_dmrs/error[7]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   49.9284    0.0994    0.0694    0.0694 ^ core_rst_n (in)
         4   24.4538    0.1640    0.2340    0.3034 ^ input6013/X (sg13g2_buf_1)
        [13 rows left out]
         8   52.4570    0.3372    0.4431    6.7311 ^ u_combiner/u_dmrs/place19400/X (sg13g2_buf_1)
                        0.3375    0.0059    6.7369 ^ u_combiner/u_dmrs/error[7]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.7369   data arrival time
                                  8.1380    8.1380   max_delay
                                 -0.3225    7.8155   library recovery time
                                            7.8155   data required time
                                            1.0786   slack (MET)

Worst functional hold path, from timing/func/fast_1p32V_m40C/hold.rpt of release-16a (lines 306 to 364)::

    Startpoint: g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0235    0.0041    0.8511 ^ g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.4120    0.0423    0.1438    0.9950 v g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    7.0099    0.0316    0.0359    1.0308 ^ g_capture[3].u_port/_241_/Y (sg13g2_nand2_1)
         1   14.6926    0.0393    0.0459    1.0767 v g_capture[3].u_port/_242_/Y (sg13g2_nand2_2)
                        0.0394    0.0014    1.0781 v g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.0781   data arrival time
                        0.0247    0.0026    1.0746 ^ g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1246   clock uncertainty
                                  0.0000    1.1246   clock reconvergence pessimism
                                 -0.0983    1.0263   library hold time
                                            1.0263   data required time
                                            0.0518   slack (MET)

Worst scan hold path, from timing/scan/fast_1p32V_m40C/hold.rpt of release-16a (lines 1 to 59)::

    Startpoint: g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0235    0.0041    0.8511 ^ g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.4120    0.0423    0.1438    0.9949 v g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    7.0099    0.0316    0.0359    1.0308 ^ g_capture[3].u_port/_241_/Y (sg13g2_nand2_1)
         1   14.6926    0.0393    0.0459    1.0767 v g_capture[3].u_port/_242_/Y (sg13g2_nand2_2)
                        0.0394    0.0014    1.0781 v g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.0781   data arrival time
                        0.0247    0.0026    1.0746 ^ g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1246   clock uncertainty
                                  0.0000    1.1246   clock reconvergence pessimism
                                 -0.0983    1.0263   library hold time
                                            1.0263   data required time
                                            0.0518   slack (MET)

The functional setup paths in channel 0, the FFT and accumulator 0 are limited by logic depth. The logic from sine, tag_position, cosine_due and read_data to low_product, sine, cosine, buffer_data and cosine_early would be restructured first, by computing part of it a cycle earlier or by a faster form of its arithmetic, and a pipeline stage would follow if the unit's latency allows one. Upsizing the drive-1 cells on the path is the step that leaves the RTL alone. Useful skew would also help, because the clock of low_product, sine, cosine, buffer_data and cosine_early arrives earlier than that of sine, tag_position, cosine_due and read_data. The scan setup path in the core reset synchronizer and the combiner is limited by a long buffered net from core_rst_n. Its driver would be replicated per unit or placed nearer its loads, so that each branch is shorter, and the long segments would get stronger buffers. The functional and scan hold paths in channel 1, capture port 3, the DFE input, the combiner, the demodulator output and channel 0 are limited by clock skew, the capture clock arriving after the launch clock or the input delay's reference. A delay cell at each endpoint would be tried first, which fits because the same endpoints keep at least 4.300 ns of setup slack at the slow corner. Balancing the two clock branches is the alternative that leaves the data path alone.

Revision B (release-16b)
------------------------

Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, from the reports of release-16b.

=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================
Kind           Start                                                                  End                                                                    Slack ns  Units crossed                      Limited by
=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================
func setup     ``g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_``                     ``g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_``  +0.3951   channel 0                          logic depth (23 stages, 20 logic, 17 of drive 1, 4.41 of 6.40 ns in logic), skew costs 0.719 ns
func setup     ``u_fft/u_sequencer/tag_position[6]$_DFF_P_``                          ``u_fft/u_butterfly/sine[1]$_DFF_P_``                                  +0.3972   FFT                                logic depth (21 stages, 19 logic, 20 of drive 1, 5.17 of 6.27 ns in logic), skew costs 0.676 ns
func setup     ``g_channel[0].u_channel/u_nco/cosine_due$_DFF_PN0_``                  ``g_channel[0].u_channel/u_nco/cosine[15]$_DFF_PN0_``                  +0.5084   channel 0                          logic depth (22 stages, 17 logic, 18 of drive 1, 4.44 of 7.00 ns in logic)
func setup     ``g_accumulator[0].u_accumulator/u_ram/read_data[8]$_DFF_P_``          ``g_accumulator[0].u_accumulator/buffer_data[31]$_DFF_P_``             +0.5355   accumulator 0                      logic depth (38 stages, 38 logic, 18 of drive 1, 5.10 of 6.30 ns in logic), skew costs 0.693 ns
func setup     ``u_fft/u_sequencer/tag_position[6]$_DFF_P_``                          ``u_fft/u_butterfly/cosine_early[1]$_DFF_P_``                          +0.5453   FFT                                logic depth (21 stages, 19 logic, 20 of drive 1, 5.17 of 6.27 ns in logic), skew costs 0.528 ns
scan recovery  ``core_rst_n``                                                         ``u_combiner/u_dmrs/error[7]$_DFF_PN0_``                               +1.0786   core reset synchronizer, combiner  long net (13 buffers, 6.21 of 6.74 ns in buffers and wires, fanout tree), 8.14 ns bound
func hold      ``g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_``  ``g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_``                    +0.0518   channel 1, capture port 3          clock skew (capture 0.224 ns after launch), 2 stages, 0.227 ns
func hold      ``u_dfe_rx/beat_data[14]$_DFF_P_``                                     ``u_dfe_rx/pin_data[2]$_DFF_P_``                                       +0.0555   DFE input                          clock skew (capture 0.125 ns after launch), 0 stages, 0.135 ns
func hold      ``u_combiner/u_rotator/u_multiplier_q/product[12]$_DFFE_PP_``          ``u_demod_tx/skid_data[36]$_DFFE_PP_``                                 +0.0566   combiner, demodulator output       clock skew (capture 0.143 ns after launch), 0 stages, 0.151 ns
func hold      ``g_channel[0].u_channel/u_mixer/sample[46]$_DFF_PN0_``                ``u_dfe_rx/pin_data[5]$_DFF_P_``                                       +0.0622   channel 0, DFE input               clock skew (capture 0.122 ns after launch), 0 stages, 0.138 ns
func hold      ``u_dfe_rx/beat_data[9]$_DFF_P_``                                      ``u_dfe_rx/pin_data[7]$_DFF_P_``                                       +0.0623   DFE input                          clock skew (capture 0.123 ns after launch), 0 stages, 0.139 ns
scan hold      ``g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_``  ``g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_``                    +0.0518   channel 1, capture port 3          clock skew (capture 0.224 ns after launch), 2 stages, 0.227 ns
=============  =====================================================================  =====================================================================  ========  =================================  ===============================================================================================

The worst slack of each kind equals the timer's worst slack for that mode and corner (sta.tsv) and the figure published by sign-off (report.json):

==========  ===============  =========  ==========  ==============  =====
Kind        Corner           Report ns  sta.tsv ns  report.json ns  Equal
==========  ===============  =========  ==========  ==============  =====
func setup  slow_1p08V_125C  +0.3951    +0.395090   +0.395090       yes
scan setup  slow_1p08V_125C  +1.0786    +1.078607   +1.078607       yes
func hold   fast_1p32V_m40C  +0.0518    +0.051840   +0.051840       yes
scan hold   fast_1p32V_m40C  +0.0518    +0.051836   +0.051836       yes
==========  ===============  =========  ==========  ==============  =====

Worst functional setup path, from timing/func/slow_1p08V_125C/setup.rpt of release-16b (lines 559 to 636)::

    Startpoint: g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0554    0.0060    2.6843 ^ g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8   62.1525    0.4019    0.6069    3.2913 ^ g_channel[0].u_channel/u_nco/sine[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   66.5735    0.4260    0.5247    3.8160 ^ g_channel[0].u_channel/u_mixer/place21209/X (sg13g2_buf_1)
        [21 rows left out]
         1    3.6126    0.1315    0.2145    9.0870 v g_channel[0].u_channel/u_mixer/u_i_sine/_3875_/Y (sg13g2_a21oi_1)
                        0.1315    0.0003    9.0872 v g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            9.0872   data arrival time
                        0.0748    0.0039   10.0116 ^ g_channel[0].u_channel/u_mixer/u_i_sine/low_product[19]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600    9.7516   clock uncertainty
                                  0.0916    9.8432   clock reconvergence pessimism
                                 -0.3609    9.4823   library setup time
                                            9.4823   data required time
                                            0.3951   slack (MET)

Worst scan setup path, from timing/scan/slow_1p08V_125C/setup.rpt of release-16b (lines 1 to 36)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_combiner/u_dmrs/error[7]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   49.9284    0.0994    0.0694    0.0694 ^ core_rst_n (in)
         4   24.4538    0.1640    0.2340    0.3034 ^ input6013/X (sg13g2_buf_1)
        [13 rows left out]
         8   52.4570    0.3372    0.4431    6.7311 ^ u_combiner/u_dmrs/place19400/X (sg13g2_buf_1)
                        0.3375    0.0059    6.7369 ^ u_combiner/u_dmrs/error[7]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.7369   data arrival time
                                  8.1380    8.1380   max_delay
                                 -0.3225    7.8155   library recovery time
                                            7.8155   data required time
                                            1.0786   slack (MET)

Worst functional hold path, from timing/func/fast_1p32V_m40C/hold.rpt of release-16b (lines 306 to 364)::

    Startpoint: g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0235    0.0041    0.8511 ^ g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.4120    0.0423    0.1438    0.9950 v g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    7.0099    0.0316    0.0359    1.0308 ^ g_capture[3].u_port/_241_/Y (sg13g2_nand2_1)
         1   14.6926    0.0393    0.0459    1.0767 v g_capture[3].u_port/_242_/Y (sg13g2_nand2_2)
                        0.0394    0.0014    1.0781 v g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.0781   data arrival time
                        0.0247    0.0026    1.0746 ^ g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1246   clock uncertainty
                                  0.0000    1.1246   clock reconvergence pessimism
                                 -0.0983    1.0263   library hold time
                                            1.0263   data required time
                                            0.0518   slack (MET)

Worst scan hold path, from timing/scan/fast_1p32V_m40C/hold.rpt of release-16b (lines 1 to 59)::

    Startpoint: g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0235    0.0041    0.8511 ^ g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.4120    0.0423    0.1438    0.9949 v g_channel[1].u_channel/u_decimator/u_fir/out_data[47]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    7.0099    0.0316    0.0359    1.0308 ^ g_capture[3].u_port/_241_/Y (sg13g2_nand2_1)
         1   14.6926    0.0393    0.0459    1.0767 v g_capture[3].u_port/_242_/Y (sg13g2_nand2_2)
                        0.0394    0.0014    1.0781 v g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.0781   data arrival time
                        0.0247    0.0026    1.0746 ^ g_capture[3].u_port/u_ram/wr_data_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1246   clock uncertainty
                                  0.0000    1.1246   clock reconvergence pessimism
                                 -0.0983    1.0263   library hold time
                                            1.0263   data required time
                                            0.0518   slack (MET)

The functional setup paths in channel 0, the FFT and accumulator 0 are limited by logic depth. The logic from sine, tag_position, cosine_due and read_data to low_product, sine, cosine, buffer_data and cosine_early would be restructured first, by computing part of it a cycle earlier or by a faster form of its arithmetic, and a pipeline stage would follow if the unit's latency allows one. Upsizing the drive-1 cells on the path is the step that leaves the RTL alone. Useful skew would also help, because the clock of low_product, sine, cosine, buffer_data and cosine_early arrives earlier than that of sine, tag_position, cosine_due and read_data. The scan setup path in the core reset synchronizer and the combiner is limited by a long buffered net from core_rst_n. Its driver would be replicated per unit or placed nearer its loads, so that each branch is shorter, and the long segments would get stronger buffers. The functional and scan hold paths in channel 1, capture port 3, the DFE input, the combiner, the demodulator output and channel 0 are limited by clock skew, the capture clock arriving after the launch clock or the input delay's reference. A delay cell at each endpoint would be tried first, which fits because the same endpoints keep at least 4.300 ns of setup slack at the slow corner. Balancing the two clock branches is the alternative that leaves the data path alone.
