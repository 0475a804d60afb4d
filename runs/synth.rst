Synthesis: cell count by unit
=============================

Yosys (read_slang, hierarchical, ABC_AREA = 1, buffers removed after ABC)
from commit 232fc51 (run synth-2), as the CI flow runs it (``make ci``).
Counts are leaf cells by instance of the top, with buffers in their own
column. Areas include each unit's macros. The report is written by flow/synth_report.tcl.

===================================  ======  =======  ======  ==========  ========
Unit                                 Cells   Buffers  Macros  Area um2    First
                                                                          estimate
===================================  ======  =======  ======  ==========  ========
g_channel[0].u_channel               18,943  966      0       270,235     8,000
g_channel[1].u_channel               19,011  969      0       270,077     8,000
u_combiner (dmrs and combiner)       16,580  1,201    0       229,534     7,000
u_fft                                7,706   497      0       101,848     5,000
u_set_control                        3,685   297      0       56,003
g_accumulator[0], [1] (each)         2,391   135      1       199,842     600
u_ring_node                          2,163   113      0       40,868      1,800
u_ctrl                               1,547   171      0       27,111      1,500
u_demod_tx                           1,408   140      0       21,345      500
g_capture[0] to [3] (each)           240     11       1       156,627     300
u_dfe_rx                             291     9        0       9,134       200
u_pt_pipe                            259     0        0       12,646      600
total                                77,343  4,689    6       2,065,232   34,500
===================================  ======  =======  ======  ==========  ========

After the mixer's multipliers were split over two stages (commit 497a6fe, run
synth-3) the total is 78,591 cells (channels 19,567 and 19,635) and the die
2,571 x 1,733 um.

The total is 2.4 times the 32,000 cells that the requirements give, inside
the specification's ceiling (size check: 1.5 times 64,000, buffers aside).
Most of the excess is multipliers and their operand registers. The kit has
no full adder and no flip-flop with enable, so every held register bit costs
a multiplexer, and a 16x16 multiplier maps to about 1,000 to 1,800 cells.
Each channel holds four mixer multipliers and the decimator's FIR multiplier
with 1,451 flip-flops of filter state, and the combiner two rotator
multipliers, the CORDIC and the loop state. An earlier synthesis with other
ABC settings (run synth-1) gave 45,459 cells, so the count moves by half
with synthesis settings, as finding R12 of the design review anticipated.

The count is far from the first estimate, so the size was planned again from
this count by unit (Eleuthera-NBFE specification, Size). The outline follows
the synthesized area at 48%, so the die grew from the first estimate's
2,270 x 1,515 um to 2,556 x 1,721 um (core 2,506 x 1,671 um).
