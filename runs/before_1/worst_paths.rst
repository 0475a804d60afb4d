Worst timing paths
==================

This page is written by scripts/worst_paths.py from the sign-off folders named below, and is not edited by hand.

The worst timing paths of revision A of nbfe are read here from the sign-off runs before-1. The worst functional setup slack at slow_1p08V_125C is +0.0520 ns in before-1, and the worst functional hold slack at fast_1p32V_m40C is +0.0535 ns in before-1. In scan shift the worst setup slack is +1.4902 ns in before-1 and the worst hold slack +0.0535 ns in before-1. Every path listed meets its check.

The paths are taken from the sign-off reports as they stand, without running the timer again. Each report holds the worst paths of every path group, so the worst paths of all groups are among them, and each path chosen is checked against the endpoint slacks that the same timer run listed (sta.tsv). The units of a path are the RTL instances at the top of the hierarchy that its cells belong to, in order, with the top-level buffers left out. Its stages are the cells between start point and end point. Buffers and delay cells count as wire and the other cells as logic, because the reports list no input pins and so do not split a stage into net and cell delay. Clock skew is the capture clock latency less the launch latency, with the reconvergence pessimism credited.

Revision A (before-1)
---------------------

Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, from the reports of before-1.

=============  =====================================================================  =================================================================  ========  ==================================  ===============================================================================================
Kind           Start                                                                  End                                                                Slack ns  Units crossed                       Limited by
=============  =====================================================================  =================================================================  ========  ==================================  ===============================================================================================
func setup     ``g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_``              ``g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_``         +0.0520   accumulator 0                       logic depth (41 stages, 40 logic, 21 of drive 1, 6.45 of 7.27 ns in logic), skew costs 0.207 ns
func setup     ``g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_``              ``g_accumulator[0].u_accumulator/buffer_data[60]$_DFF_P_``         +0.0798   accumulator 0                       logic depth (39 stages, 38 logic, 20 of drive 1, 6.42 of 7.24 ns in logic), skew costs 0.206 ns
func setup     ``g_accumulator[1].u_accumulator/stage_addr[19]$_DFF_P_``              ``g_accumulator[1].u_accumulator/buffer_data[31]$_DFF_P_``         +0.1045   accumulator 1                       logic depth (46 stages, 41 logic, 32 of drive 1, 5.47 of 7.16 ns in logic), skew costs 0.268 ns
func setup     ``g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_``              ``g_accumulator[0].u_accumulator/buffer_data[126]$_DFF_P_``        +0.1147   accumulator 0                       logic depth (40 stages, 39 logic, 21 of drive 1, 6.40 of 7.22 ns in logic), skew costs 0.199 ns
func setup     ``g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_``              ``g_accumulator[0].u_accumulator/buffer_data[31]$_DFF_P_``         +0.1239   accumulator 0                       logic depth (45 stages, 44 logic, 30 of drive 1, 6.51 of 7.22 ns in logic), skew costs 0.189 ns
scan recovery  ``core_rst_n``                                                         ``g_channel[1].u_channel/u_decimator/comb_delay[18]$_DFF_PN0_``    +1.4902   core reset synchronizer, channel 1  long net (14 buffers, 5.86 of 6.34 ns in buffers and wires, fanout tree), 8.14 ns bound
func hold      ``grant_valid``                                                        ``u_ctrl/pin_valid$_DFF_PN0_``                                     +0.0535   grant control                       clock skew (capture 0.076 ns after the input delay's reference), 1 stage, 0.077 ns
func hold      ``g_accumulator[0].u_accumulator/buffer_data[59]$_DFF_P_``             ``g_accumulator[0].u_accumulator/u_ram/write_data_q[59]$_DFF_P_``  +0.0605   accumulator 0                       clock skew (capture 0.270 ns after launch), 0 stages, 0.253 ns
func hold      ``grant_data[29]``                                                     ``u_ctrl/pin_data[29]$_DFF_P_``                                    +0.0610   grant control                       clock skew (capture 0.075 ns after the input delay's reference), 1 stage, 0.082 ns
func hold      ``g_channel[1].u_channel/u_nco/cosine_due$_DFF_PN0_``                  ``g_channel[0].u_channel/u_decimator/comb_delay[245]$_DFF_PN0_``   +0.0610   channel 1, channel 0                clock skew (capture 0.229 ns after launch), 0 stages, 0.226 ns
func hold      ``g_channel[0].u_channel/u_decimator/u_fir/out_data[17]$_DFFE_PN0P_``  ``g_capture[1].u_port/u_ram/wr_data_q[6]$_DFF_P_``                 +0.0670   channel 0, capture port 1           clock skew (capture 0.121 ns after launch), 0 stages, 0.142 ns
scan hold      ``grant_valid``                                                        ``u_ctrl/pin_valid$_DFF_PN0_``                                     +0.0535   grant control                       clock skew (capture 0.076 ns after the input delay's reference), 1 stage, 0.077 ns
=============  =====================================================================  =================================================================  ========  ==================================  ===============================================================================================

The worst slack of each kind equals the timer's worst slack for that mode and corner (sta.tsv) and the figure published by sign-off (report.json):

==========  ===============  =========  ==========  ==============  =====
Kind        Corner           Report ns  sta.tsv ns  report.json ns  Equal
==========  ===============  =========  ==========  ==============  =====
func setup  slow_1p08V_125C  +0.0520    +0.051982   +0.051982       yes
scan setup  slow_1p08V_125C  +1.4902    +1.490184   +1.490184       yes
func hold   fast_1p32V_m40C  +0.0535    +0.053457   +0.053457       yes
scan hold   fast_1p32V_m40C  +0.0535    +0.053457   +0.053457       yes
==========  ===============  =========  ==========  ==============  =====

Worst functional setup path, from timing/func/slow_1p08V_125C/setup.rpt of before-1 (lines 560 to 661)::

    Startpoint: g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0484    0.0024    2.4882 ^ g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         8   99.0645    0.2786    0.5927    3.0809 v g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    3.1047    0.0890    0.1427    3.2236 ^ g_accumulator[0].u_accumulator/_1661_/Y (sg13g2_nand2b_1)
        [39 rows left out]
         1    3.3113    0.0568    0.0903    9.7602 v g_accumulator[0].u_accumulator/_2550_/Y (sg13g2_nand2_2)
                        0.0568    0.0002    9.7605 v g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.7605   data arrival time
                        0.0430    0.0012   10.4192 ^ g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.1592   clock uncertainty
                                  0.0000   10.1592   clock reconvergence pessimism
                                 -0.3468    9.8124   library setup time
                                            9.8124   data required time
                                            0.0520   slack (MET)

Worst scan setup path, from timing/scan/slow_1p08V_125C/setup.rpt of before-1 (lines 1 to 37)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_channel[1].u_channel/u_decimator/comb_delay[18]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   30.8660    0.0710    0.0428    0.0428 ^ core_rst_n (in)
         4   27.3073    0.1817    0.2311    0.2739 ^ input6031/X (sg13g2_buf_1)
        [14 rows left out]
         8   48.3814    0.3128    0.4032    6.3323 ^ g_channel[1].u_channel/u_decimator/place19402/X (sg13g2_buf_1)
                        0.3129    0.0028    6.3351 ^ g_channel[1].u_channel/u_decimator/comb_delay[18]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.3351   data arrival time
                                  8.1380    8.1380   max_delay
                                 -0.3127    7.8253   library recovery time
                                            7.8253   data required time
                                            1.4902   slack (MET)

Worst functional hold path, from timing/func/fast_1p32V_m40C/hold.rpt of before-1 (lines 316 to 378)::

    Startpoint: grant_valid (input port clocked by core_clk)
    Endpoint: u_ctrl/pin_valid$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0228    0.0018    0.9479 ^ g_capture[0].u_port/u_ram/rd_data[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.9479 v input external delay
         1    5.3052    0.0122    0.0026    0.9505 v grant_valid (in)
         1   26.3464    0.0600    0.0710    1.0215 v input6129/X (sg13g2_buf_1)
                        0.0603    0.0034    1.0249 v u_ctrl/pin_valid$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.0249   data arrival time
                        0.0220    0.0021    1.0243 ^ u_ctrl/pin_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0743   clock uncertainty
                                  0.0000    1.0743   clock reconvergence pessimism
                                 -0.1029    0.9714   library hold time
                                            0.9714   data required time
                                            0.0535   slack (MET)

Worst scan hold path, from timing/scan/fast_1p32V_m40C/hold.rpt of before-1 (lines 1 to 63)::

    Startpoint: grant_valid (input port clocked by core_clk)
    Endpoint: u_ctrl/pin_valid$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0228    0.0018    0.9479 ^ g_capture[0].u_port/u_ram/rd_data[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.9479 v input external delay
         1    5.3052    0.0122    0.0026    0.9505 v grant_valid (in)
         1   26.3464    0.0600    0.0710    1.0215 v input6129/X (sg13g2_buf_1)
                        0.0603    0.0034    1.0249 v u_ctrl/pin_valid$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.0249   data arrival time
                        0.0220    0.0021    1.0243 ^ u_ctrl/pin_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0743   clock uncertainty
                                  0.0000    1.0743   clock reconvergence pessimism
                                 -0.1029    0.9714   library hold time
                                            0.9714   data required time
                                            0.0535   slack (MET)

The functional setup paths in accumulator 0 and accumulator 1 are limited by logic depth. The logic from stage_addr to buffer_data would be restructured first, by computing part of it a cycle earlier or by a faster form of its arithmetic, and a pipeline stage would follow if the unit's latency allows one. Upsizing the drive-1 cells on the path is the step that leaves the RTL alone. Useful skew would also help, because the clock of buffer_data arrives earlier than that of stage_addr. The scan setup path in the core reset synchronizer and channel 1 is limited by a long buffered net from core_rst_n. Its driver would be replicated per unit or placed nearer its loads, so that each branch is shorter, and the long segments would get stronger buffers. The functional and scan hold paths in the grant control, accumulator 0, channel 1, channel 0 and capture port 1 are limited by clock skew, the capture clock arriving after the launch clock or the input delay's reference. A delay cell at each endpoint would be tried first, which fits because the same endpoints keep at least 3.138 ns of setup slack at the slow corner. Balancing the two clock branches is the alternative that leaves the data path alone.
