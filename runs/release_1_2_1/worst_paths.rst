Worst timing paths
==================

This page is written by scripts/worst_paths.py from the sign-off folders named below, and is not edited by hand.

The worst timing paths of revision A and revision B of nbfe are read here from the sign-off runs nbfe and nbfe_b. The worst functional setup slack at slow_1p08V_125C is +0.0800 ns in both, and the worst functional hold slack at fast_1p32V_m40C is +0.0396 ns in both. In scan shift the worst setup slack is +0.8408 ns in both and the worst hold slack +0.0396 ns in both. Every path listed meets its check.

The paths are taken from the sign-off reports as they stand, without running the timer again. Each report holds the worst paths of every path group, so the worst paths of all groups are among them, and each path chosen is checked against the endpoint slacks that the same timer run listed (sta.tsv). The units of a path are the RTL instances at the top of the hierarchy that its cells belong to, in order, with the top-level buffers left out. Its stages are the cells between start point and end point. Buffers and delay cells count as wire and the other cells as logic, because the reports list no input pins and so do not split a stage into net and cell delay. Clock skew is the capture clock latency less the launch latency, with the reconvergence pessimism credited.

Revision A (nbfe)
-----------------

Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, from the reports of nbfe.

=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================
Kind           Start                                                        End                                                                 Slack ns  Units crossed                            Limited by
=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================
func setup     ``g_accumulator[0].u_accumulator/match_old$_DFF_PN0_``       ``g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_``          +0.0800   accumulator 0                            long net (5 buffers, 3.37 of 7.10 ns in buffers and wires, fanout tree), skew costs 0.338 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[52]$_DFFE_PP_``  +0.2279   accumulator 0, combiner                  long net (9 buffers, 3.55 of 6.74 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[20]$_DFFE_PP_``  +0.2292   accumulator 0, combiner                  long net (9 buffers, 3.55 of 6.74 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[53]$_DFFE_PP_``  +0.2558   accumulator 0, combiner                  long net (9 buffers, 3.64 of 6.71 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_old$_DFF_PN0_``       ``g_accumulator[0].u_accumulator/buffer_data[29]$_DFF_P_``          +0.2662   accumulator 0                            long net (5 buffers, 3.18 of 6.89 ns in buffers and wires, fanout tree), skew costs 0.337 ns
scan recovery  ``core_rst_n``                                               ``g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_``                  +0.8408   core reset synchronizer, capture port 2  long net (10 buffers, 5.97 of 6.36 ns in buffers and wires, fanout tree), 8.14 ns bound
func hold      ``g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_``         +0.0396   accumulator 1                            clock skew (capture 0.182 ns after launch), 0 stages, 0.168 ns
func hold      ``g_accumulator[1].u_accumulator/buffer_data[92]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[26]$_DFF_P_``         +0.0406   accumulator 1                            clock skew (capture 0.142 ns after launch), 0 stages, 0.137 ns
func hold      ``g_accumulator[0].u_accumulator/buffer_data[125]$_DFF_P_``  ``g_accumulator[1].u_accumulator/u_ram/write_data_q[57]$_DFF_P_``   +0.0424   accumulator 0, accumulator 1             clock skew (capture 0.148 ns after launch), 0 stages, 0.144 ns
func hold      ``g_accumulator[1].u_accumulator/buffer_data[93]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[90]$_DFF_P_``         +0.0434   accumulator 1                            clock skew (capture 0.141 ns after launch), 0 stages, 0.138 ns
func hold      ``grant_data[2]``                                            ``u_ctrl/pin_data[2]$_DFF_P_``                                      +0.0455   grant control                            clock skew (capture 0.095 ns after the input delay's reference), 1 stage, 0.085 ns
scan hold      ``g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_``         +0.0396   accumulator 1                            clock skew (capture 0.182 ns after launch), 0 stages, 0.168 ns
=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================

The worst slack of each kind equals the timer's worst slack for that mode and corner (sta.tsv) and the figure published by sign-off (report.json):

==========  ===============  =========  ==========  ==============  =====
Kind        Corner           Report ns  sta.tsv ns  report.json ns  Equal
==========  ===============  =========  ==========  ==============  =====
func setup  slow_1p08V_125C  +0.0800    +0.079979   +0.079979       yes
scan setup  slow_1p08V_125C  +0.8408    +0.840816   +0.840816       yes
func hold   fast_1p32V_m40C  +0.0396    +0.039648   +0.039648       yes
scan hold   fast_1p32V_m40C  +0.0396    +0.039628   +0.039628       yes
==========  ===============  =========  ==========  ==============  =====

Worst functional setup path, from timing/func/slow_1p08V_125C/setup.rpt of nbfe (lines 540 to 621)::

    Startpoint: g_accumulator[0].u_accumulator/match_old$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0569    0.0007    2.5256 ^ g_accumulator[0].u_accumulator/match_old$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8  117.3220    0.7430    0.8519    3.3775 ^ g_accumulator[0].u_accumulator/match_old$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7  203.4214    0.6500    0.7853    4.1628 ^ g_accumulator[0].u_accumulator/place23311/X (sg13g2_buf_2)
        [21 rows left out]
         1    6.9189    0.1634    0.1376    9.6235 ^ g_accumulator[0].u_accumulator/_2846_/Y (sg13g2_o21ai_1)
                        0.1634    0.0002    9.6237 ^ g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.6237   data arrival time
                        0.0485    0.0013   10.3256 ^ g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.0656   clock uncertainty
                                  0.0000   10.0656   clock reconvergence pessimism
                                 -0.3619    9.7037   library setup time
                                            9.7037   data required time
                                            0.0800   slack (MET)

Worst scan setup path, from timing/scan/slow_1p08V_125C/setup.rpt of nbfe (lines 1 to 33)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   35.9984    0.0785    0.0501    0.0501 ^ core_rst_n (in)
         4   22.1151    0.1508    0.2121    0.2622 ^ input6563/X (sg13g2_buf_1)
        [10 rows left out]
         8  296.6956    1.8681    1.5117    6.2228 ^ place20633/X (sg13g2_buf_1)
                        1.8816    0.1359    6.3587 ^ g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.3587   data arrival time
                                  8.1380    8.1380   max_delay
                                 -0.9385    7.1995   library recovery time
                                            7.1995   data required time
                                            0.8408   slack (MET)

Worst functional hold path, from timing/func/fast_1p32V_m40C/hold.rpt of nbfe (lines 287 to 347)::

    Startpoint: g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0183    0.0013    0.9680 ^ g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   28.7322    0.0687    0.1666    1.1346 v g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0687    0.0012    1.1358 v g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.1358   data arrival time
                        0.0256    0.0023    1.1500 ^ g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2000   clock uncertainty
                                  0.0000    1.2000   clock reconvergence pessimism
                                 -0.1039    1.0961   library hold time
                                            1.0961   data required time
                                            0.0396   slack (MET)

Worst scan hold path, from timing/scan/fast_1p32V_m40C/hold.rpt of nbfe (lines 1 to 61)::

    Startpoint: g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0183    0.0013    0.9680 ^ g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   28.7322    0.0687    0.1666    1.1346 v g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0687    0.0012    1.1358 v g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.1358   data arrival time
                        0.0256    0.0023    1.1500 ^ g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2000   clock uncertainty
                                  0.0000    1.2000   clock reconvergence pessimism
                                 -0.1039    1.0961   library hold time
                                            1.0961   data required time
                                            0.0396   slack (MET)

The functional and scan setup paths in accumulator 0, the combiner, the core reset synchronizer and capture port 2 are limited by a long buffered net from match_old, match_earlier and core_rst_n. Its driver would be replicated per unit or placed nearer its loads, so that each branch is shorter, and the long segments would get stronger buffers. The functional and scan hold paths in accumulator 1, accumulator 0 and the grant control are limited by clock skew, the capture clock arriving after the launch clock or the input delay's reference. A delay cell at each endpoint would be tried first, which fits because the same endpoints keep at least 3.189 ns of setup slack at the slow corner. Balancing the two clock branches is the alternative that leaves the data path alone.

Revision B (nbfe_b)
-------------------

Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, from the reports of nbfe_b.

=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================
Kind           Start                                                        End                                                                 Slack ns  Units crossed                            Limited by
=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================
func setup     ``g_accumulator[0].u_accumulator/match_old$_DFF_PN0_``       ``g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_``          +0.0800   accumulator 0                            long net (5 buffers, 3.37 of 7.10 ns in buffers and wires, fanout tree), skew costs 0.338 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[52]$_DFFE_PP_``  +0.2279   accumulator 0, combiner                  long net (9 buffers, 3.55 of 6.74 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[20]$_DFFE_PP_``  +0.2292   accumulator 0, combiner                  long net (9 buffers, 3.55 of 6.74 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_earlier$_DFF_PN0_``   ``u_combiner/u_reader/g_antenna[1].u_queue/storage[53]$_DFFE_PP_``  +0.2558   accumulator 0, combiner                  long net (9 buffers, 3.64 of 6.71 ns in buffers and wires, fanout tree), skew costs 0.561 ns
func setup     ``g_accumulator[0].u_accumulator/match_old$_DFF_PN0_``       ``g_accumulator[0].u_accumulator/buffer_data[29]$_DFF_P_``          +0.2662   accumulator 0                            long net (5 buffers, 3.18 of 6.89 ns in buffers and wires, fanout tree), skew costs 0.337 ns
scan recovery  ``core_rst_n``                                               ``g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_``                  +0.8408   core reset synchronizer, capture port 2  long net (10 buffers, 5.97 of 6.36 ns in buffers and wires, fanout tree), 8.14 ns bound
func hold      ``g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_``         +0.0396   accumulator 1                            clock skew (capture 0.182 ns after launch), 0 stages, 0.168 ns
func hold      ``g_accumulator[1].u_accumulator/buffer_data[92]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[26]$_DFF_P_``         +0.0406   accumulator 1                            clock skew (capture 0.142 ns after launch), 0 stages, 0.137 ns
func hold      ``g_accumulator[0].u_accumulator/buffer_data[125]$_DFF_P_``  ``g_accumulator[1].u_accumulator/u_ram/write_data_q[57]$_DFF_P_``   +0.0424   accumulator 0, accumulator 1             clock skew (capture 0.148 ns after launch), 0 stages, 0.144 ns
func hold      ``g_accumulator[1].u_accumulator/buffer_data[93]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[90]$_DFF_P_``         +0.0434   accumulator 1                            clock skew (capture 0.141 ns after launch), 0 stages, 0.138 ns
func hold      ``grant_data[2]``                                            ``u_ctrl/pin_data[2]$_DFF_P_``                                      +0.0455   grant control                            clock skew (capture 0.095 ns after the input delay's reference), 1 stage, 0.085 ns
scan hold      ``g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_``   ``g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_``         +0.0396   accumulator 1                            clock skew (capture 0.182 ns after launch), 0 stages, 0.168 ns
=============  ===========================================================  ==================================================================  ========  =======================================  ============================================================================================

The worst slack of each kind equals the timer's worst slack for that mode and corner (sta.tsv) and the figure published by sign-off (report.json):

==========  ===============  =========  ==========  ==============  =====
Kind        Corner           Report ns  sta.tsv ns  report.json ns  Equal
==========  ===============  =========  ==========  ==============  =====
func setup  slow_1p08V_125C  +0.0800    +0.079979   +0.079979       yes
scan setup  slow_1p08V_125C  +0.8408    +0.840816   +0.840816       yes
func hold   fast_1p32V_m40C  +0.0396    +0.039648   +0.039648       yes
scan hold   fast_1p32V_m40C  +0.0396    +0.039628   +0.039628       yes
==========  ===============  =========  ==========  ==============  =====

Worst functional setup path, from timing/func/slow_1p08V_125C/setup.rpt of nbfe_b (lines 540 to 621)::

    Startpoint: g_accumulator[0].u_accumulator/match_old$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0569    0.0007    2.5256 ^ g_accumulator[0].u_accumulator/match_old$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8  117.3220    0.7430    0.8519    3.3775 ^ g_accumulator[0].u_accumulator/match_old$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7  203.4214    0.6500    0.7853    4.1628 ^ g_accumulator[0].u_accumulator/place23311/X (sg13g2_buf_2)
        [21 rows left out]
         1    6.9189    0.1634    0.1376    9.6235 ^ g_accumulator[0].u_accumulator/_2846_/Y (sg13g2_o21ai_1)
                        0.1634    0.0002    9.6237 ^ g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.6237   data arrival time
                        0.0485    0.0013   10.3256 ^ g_accumulator[0].u_accumulator/buffer_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.0656   clock uncertainty
                                  0.0000   10.0656   clock reconvergence pessimism
                                 -0.3619    9.7037   library setup time
                                            9.7037   data required time
                                            0.0800   slack (MET)

Worst scan setup path, from timing/scan/slow_1p08V_125C/setup.rpt of nbfe_b (lines 1 to 33)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1   35.9984    0.0785    0.0501    0.0501 ^ core_rst_n (in)
         4   22.1151    0.1508    0.2121    0.2622 ^ input6563/X (sg13g2_buf_1)
        [10 rows left out]
         8  296.6956    1.8681    1.5117    6.2228 ^ place20633/X (sg13g2_buf_1)
                        1.8816    0.1359    6.3587 ^ g_capture[2].u_port/u_ram/rd_data[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.3587   data arrival time
                                  8.1380    8.1380   max_delay
                                 -0.9385    7.1995   library recovery time
                                            7.1995   data required time
                                            0.8408   slack (MET)

Worst functional hold path, from timing/func/fast_1p32V_m40C/hold.rpt of nbfe_b (lines 287 to 347)::

    Startpoint: g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0183    0.0013    0.9680 ^ g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   28.7322    0.0687    0.1666    1.1346 v g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0687    0.0012    1.1358 v g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.1358   data arrival time
                        0.0256    0.0023    1.1500 ^ g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2000   clock uncertainty
                                  0.0000    1.2000   clock reconvergence pessimism
                                 -0.1039    1.0961   library hold time
                                            1.0961   data required time
                                            0.0396   slack (MET)

Worst scan hold path, from timing/scan/fast_1p32V_m40C/hold.rpt of nbfe_b (lines 1 to 61)::

    Startpoint: g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0183    0.0013    0.9680 ^ g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   28.7322    0.0687    0.1666    1.1346 v g_accumulator[1].u_accumulator/buffer_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0687    0.0012    1.1358 v g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            1.1358   data arrival time
                        0.0256    0.0023    1.1500 ^ g_accumulator[1].u_accumulator/history_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2000   clock uncertainty
                                  0.0000    1.2000   clock reconvergence pessimism
                                 -0.1039    1.0961   library hold time
                                            1.0961   data required time
                                            0.0396   slack (MET)

The functional and scan setup paths in accumulator 0, the combiner, the core reset synchronizer and capture port 2 are limited by a long buffered net from match_old, match_earlier and core_rst_n. Its driver would be replicated per unit or placed nearer its loads, so that each branch is shorter, and the long segments would get stronger buffers. The functional and scan hold paths in accumulator 1, accumulator 0 and the grant control are limited by clock skew, the capture clock arriving after the launch clock or the input delay's reference. A delay cell at each endpoint would be tried first, which fits because the same endpoints keep at least 2.338 ns of setup slack at the slow corner. Balancing the two clock branches is the alternative that leaves the data path alone.
