Power breakdown of release 1.0 (power-1)
========================================

On the sign-off workload at the typical corner (1.20 V, 25 C) release 1.0
dissipates 107.96 mW, and the clock network takes 78.1 mW of it: 45.8 mW in
the tree and 32.3 mW in the flip-flops' clock pins. Run power-1 splits that
figure by group, by part of the clock network, by unit and by cell type, and
derives from the kit's typical Liberty the bank width at which a clock gate
pays for itself. This is the reason for release 1.1's clock gating. The run
read release 1.0's final database, from the sign-off folder of the sign-off
run on it, and was made on commit a5fb970's tree.

Method
------

scripts/power_breakdown.tcl was run as ``POWER_SIGNOFF=build/signoff/nbfe
POWER_OUT=build/power/run openroad -no_init -threads 1 -exit
scripts/power_breakdown.tcl`` (2.5 minutes). It reads the inputs of the
sign-off power step in the same order: the typical standard-cell Liberty and
the two macro Liberty files of the sign-off folder, layout/final.odb,
parasitics/typ_1p20V_25C.spef, power/ports.sdc and the workload's per-pin
activity annotation activity/activity.tcl. It then computes the power four
times in the same session:

1. Exactly as the sign-off power step, with no clock defined. Its instance
   table is byte for byte the sign-off's power/instances.tsv.
2. With the clocks of the sign-off's mode SDC created and propagated. This
   is used only to find the clock network. With a clock defined, OpenSTA
   takes the clock's own rate in place of the annotation on register clock
   pins and on the SRAM outputs (6,048 pins report activity origin
   ``clock``), so the registers behind 1.0's gates are clocked at the full
   rate and the total rises to 110.03 mW.
3. After ``delete_clock`` on both clocks. Every pin carries its annotated
   activity again, but report_power keeps the clock network it found, so
   this report has the workload's total with the tree in the Clock group.
   These are the group figures below.
4. Clock only. Every pin and port outside the clock network is given
   activity 0 after the annotation, with its annotated duty kept so that
   state-dependent internal power and leakage see the workload's states.
   Clock nets keep their annotation. The clock network is every pin that
   the clock reaches in computation 2, less the SRAM data outputs and the
   four buffers they feed. The sequential internal power that remains is
   the flip-flops' clock-pin share. The rest of the sequential power is
   data.

scripts/power_breakdown.py then reads the four reports, the instance tables
and report.json, and it writes runs/power_1/summary.txt. It fails with a
non-zero exit if an input is missing, if a report_power line cannot be
parsed, if the total differs from the sign-off figure by more than 0.1%, if
the instance table differs from the sign-off's, or if a group differs from
report.json by more than 0.1% of the total. The Tcl script fails in the same
way on a missing input. Each check was seen to fail once. runs/power_1
holds the OpenROAD log of the run (openroad.log), the summary written by the
Python script (summary.txt) and the runs on bad inputs (bad_inputs.txt). A sign-off folder without the SPEF stops
OpenROAD with ``Error: missing input .../typ_1p20V_25C.spef``. A report
without its Total line and a report.json with power_mw raised by 0.2% both
stop the Python script with exit status 1.

Groups
------

From report_power after the clocks were deleted (computation 3)::

    Group                    Internal    Switching      Leakage        Total
    Sequential           4.016320e-02 2.918956e-03 7.151861e-06 4.308930e-02  39.9%
    Combinational        5.878896e-03 1.237186e-02 1.069262e-05 1.826145e-02  16.9%
    Clock                3.076779e-02 1.503557e-02 3.379868e-06 4.580674e-02  42.4%
    Macro                7.959140e-04 3.042847e-06 2.067665e-06 8.010245e-04   0.7%
    Total                7.760030e-02 3.032895e-02 2.329522e-05 1.079525e-01 100.0%

The report_power total of computation 1 is the same 107.9525 mW, which is
0.0068% below the sign-off's 107.9598 mW. The sum of the instance powers is
107.9598 mW, equal to the sign-off figure.

=============  ============  =========  ========  ==============
Group, mW      report_power  instances  sign-off  clocks defined
=============  ============  =========  ========  ==============
Clock          45.807        45.805     45.805    45.871
Sequential     43.089        43.090     43.090    44.861
Combinational  18.261        18.264     18.264    18.261
Macro          0.801         0.801      0.801     1.041
Total          107.953       107.960    107.960   110.028
=============  ============  =========  ========  ==============

Clock network
-------------

The tree holds 2,316 sg13g2_buf_16 and 496 inverters that the tree builder
added as loads (clkload*, 175 inv_1, 167 inv_4, 144 inv_2, 9 inv_8, 1
inv_16). The clock gates are five sg13g2_slgcp_1.

======================================  ======  ========  =========  ======
Part, mW                                count   internal  switching  total
======================================  ======  ========  =========  ======
tree buffers and inverters              2,812   30.754    15.027     45.784
clock gates                             5       0.013     0.008      0.021
flip-flop clock pins (computation 4)    10,171  32.328    0          32.328
clock network                                                        78.134
======================================  ======  ========  =========  ======

The clock network is 72.4% of the total. The sequential internal power of
40.164 mW is 32.328 mW of clock pins and 7.835 mW of data. The sequential
switching power (2.919 mW) and leakage (0.007 mW) are data too. In
computation 4 the combinational group falls to its leakage (0.011 mW) and
the SRAMs keep 0.520 mW of clock-pin power.

Over all 10,171 flip-flops the clock pin averages 3.18 uW. A free-running
flip-flop's clock pin costs 4.17 uW on average (3,410 flip-flops), or
35.5 fJ per cycle at 117.5 MHz. The 6,761 flip-flops behind the five gates
average 2.68 uW. In the annotation the two channel gates are
open in 99.9% and 99.7% of the cycles, the FFT's in 43%, the combiner's in
3.3% and the register file's in 0.02%.

Switching power of the clock nets by the level of their driver (a leaf
drives register or macro clock pins, the root is driven by the port):

============  =====  ============  ===============
Driver        nets   switching mW  driver internal
============  =====  ============  ===============
root          3      0.016         0.038
inner         738    7.227         9.951
leaf          1,575  7.783         20.503
gate outputs  5      0.008         0.013
load cells    496    n/a           0.263
============  =====  ============  ===============

There are 1,575 leaf buffers for 10,171 flip-flops, about 6.5 clock pins
each, and every one is a buf_16. The leaf level alone takes 28.3 mW.

Units
-----

Tree buffers and load cells form the clock tree row. Clock gates count to
their unit. The gated column counts the flip-flops behind one of 1.0's gates.

==============================  ======  =====  =====  ======  ==========
Unit                            total   share  flops  gated   clock pins
==============================  ======  =====  =====  ======  ==========
clock tree                      45.784  42.4%  0      0       0
g_channel[1].u_channel          18.128  16.8%  2,142  2,142   8.397
g_channel[0].u_channel          17.639  16.3%  2,142  2,142   8.414
u_pt_pipe                       6.932   6.4%   258    0       1.025
u_fft                           3.028   2.8%   621    579     1.273
g_accumulator[1].u_accumulator  2.765   2.6%   664    0       2.745
g_accumulator[0].u_accumulator  2.749   2.5%   664    0       2.726
u_set_control                   2.526   2.3%   525    0       2.519
u_ctrl                          1.500   1.4%   308    0       1.500
u_dfe_rx                        1.054   1.0%   147    0       0.568
top level                       0.991   0.9%   0      0       0
u_demod_tx                      0.927   0.9%   196    0       0.924
g_capture[0..3].u_port          2.935   2.7%   336    0       1.410
u_ring_node                     0.589   0.5%   531    263     0.583
u_combiner                      0.402   0.4%   1,635  1,635   0.234
u_core_reset_sync               0.011   0.0%   2      0       0.010
==============================  ======  =====  =====  ======  ==========

Figures are in mW. The four capture ports are summed in one row. Each is
between 0.711 and 0.765 mW.

Cell types
----------

===============================  ======  ======  ========  =========
Cell, mW                         count   total   internal  switching
===============================  ======  ======  ========  =========
sg13g2_buf_16                    2,317   45.522  30.492    15.027
sg13g2_sdfrbpq_1                 9,985   40.814  38.843    1.964
sg13g2_buf_8                     442     4.196   0.635     3.560
sg13g2_buf_1                     8,190   2.559   0.466     2.092
sg13g2_sdfrbpq_2                 186     2.276   1.321     0.955
sg13g2_xnor2_1                   5,265   1.830   0.833     0.996
sg13g2_nand2_1                   14,856  1.646   0.498     1.147
sg13g2_xor2_1                    3,354   1.268   0.589     0.679
sg13g2_inv_1                     9,036   1.037   0.239     0.797
RM_IHPSG13_2P_512x32_c2_bm_bist  4       0.796   0.792     0.003
sg13g2_a21oi_1                   6,540   0.708   0.260     0.448
sg13g2_nand2_2                   2,526   0.688   0.209     0.478
sg13g2_nor2_1                    8,580   0.684   0.224     0.459
sg13g2_o21ai_1                   7,101   0.620   0.219     0.400
sg13g2_dlygate4sd3_1             2,006   0.564   0.460     0.104
===============================  ======  ======  ========  =========

Break-even width of a clock gate
--------------------------------

The figures are read from the typical Liberty at 0.1 ns input slew, as
energy per clock cycle (one rise and one fall). sg13g2_slgcp_1 (30.84 um2)
costs 14.6 fJ at its CLK pin in every cycle, plus 5.0 fF of CLK pin load on
the tree, and about 14.5 fJ at GCLK in each enabled cycle. The kit marks the
cell dont_use. sg13g2_mux2_1 (18.14 um2) costs 3.8 fJ per transition of S.
The CLK pin of sg13g2_sdfrbpq_1 (2.94 fF) costs 21.1 fJ in the held states
(D equal to Q) and 21.2 fJ in its default group without a ``when``. Power-1
measures 35.5 fJ. A fit over 3,227 free-running flip-flops gives 21.4 fJ
times the probability of the held state plus 22.0 fJ, so OpenSTA adds the
default group to the state groups. The sign-off figure is computed the same
way.

A gate with its own leaf buffer costs less than the hold multiplexers and
clock pins it replaces when, for a bank of W flip-flops that loads in a
share f of the cycles::

    E_gate,CLK + C_gate,CLK V^2 + f (E_GCLK + E_buffer + C_buffer V^2)
    < W ((1 - f) (E_flop,CLK + (C_flop,CLK + C_wire) V^2) + 2 f E_mux,S)

Here E_flop,CLK is 35.5 fJ as measured, C_wire is 2 fF per flip-flop and
E_mux,S includes the switching of the S pin. By area the gate and buffer
must be smaller than W multiplexers, W > (A_gate + A_buffer) / A_mux. The
two right-hand columns use the Liberty's 21.2 fJ for E_flop,CLK.

=============  ========  ====  ==========  ======  ======  ======  ======  ======
Leaf buffer    area um2  C_in  E_buffer,   W       W       W       W lib   W lib
                         fF    8 flops fJ  area    f=0.26  f=0.05  f=0.26  f=0.05
=============  ========  ====  ==========  ======  ======  ======  ======  ======
sg13g2_buf_16  45.36     17.1  143.3       5       3       1       3       2
sg13g2_buf_8   23.59     8.6   72.5        4       2       1       2       1
sg13g2_buf_4   14.52     3.7   36.6        3       2       1       2       1
=============  ========  ====  ==========  ======  ======  ======  ======  ======

By power, a gate pays for itself from three flip-flops at f = 0.26 even with
a buf_16 leaf. By area, it pays from three to five, depending on the leaf
buffer. The data-dependent toggling of the multiplexers is left out, which
favours the multiplexers.

Estimates
---------

The figures in this section are estimates from the typical Liberty and
power-1's per-flip-flop figures. None was computed on a gated layout.

The enabled banks were counted with yosys on the RTL at a5fb970
(``read_liberty -lib`` on the typical standard-cell and the two SRAM
libraries, ``read_slang rtl/*.sv --top nbfe --keep-hierarchy``, ``proc``,
``opt -full``, ``opt_dff``). Without ``--keep-hierarchy``, read_slang elaborates one flat module, and a register's
bits then carry the names of every wire they meet in other units. With it,
the count is 213 enables over 7,334 bits, and 2,844 bits have no enable.
Together that is 10,178 bits, against 10,171 flip-flops in the layout. Of
these bits, 676 have no flip-flop of the same name in the netlist.

==============================  =======  =====  ==================  ==========
Unit                            enables  bits   flops in netlist    behind a
                                                                    1.0 gate
==============================  =======  =====  ==================  ==========
g_channel[0].u_channel          44       1,898  1,803               1,803
g_channel[1].u_channel          44       1,898  1,803               1,803
u_combiner                      52       1,586  1,160               1,160
u_set_control                   15       420    463                 0
u_fft                           14       414    413                 375
u_ring_node                     18       308    308                 196
u_ctrl                          11       264    228                 0
u_demod_tx                      8        171    114                 0
g_accumulator[0].u_accumulator  3        148    148                 0
g_accumulator[1].u_accumulator  3        148    148                 0
u_dfe_rx                        1        79     79                  0
==============================  =======  =====  ==================  ==========

Each bank is given its own gate and buf_16 or buf_4 leaf buffer where that
costs less than it saves. Its present clock rate comes from its flip-flops'
clock-pin power in computation 4, so banks behind the channel gates count as
clocked. Its load share f comes from the annotated duty of the select of its
hold multiplexer, which was found for 56 banks. The others use f = 0.26.

=====================  =========  ===========  ==============
Load share             leaf       banks gated  saving
=====================  =========  ===========  ==============
measured, else 0.26    buf_16     141 of 197   about 18.7 mW
every bank 0.26        buf_16     138 of 197   about 18.4 mW
every bank 0.05        buf_16     173 of 197   about 22.5 mW
measured, else 0.26    buf_4      159 of 197   about 19.2 mW
every bank 0.26        buf_4      156 of 197   about 18.8 mW
every bank 0.05        buf_4      181 of 197   about 22.7 mW
=====================  =========  ===========  ==============

That is 17% to 21% of the total. The existing leaf buffers that would then
drive fewer clock pins are not removed in the estimate.

A tree of smaller buffers at the same loads and slew was estimated from the
Liberty's internal energy ratio at 20 to 100 fF and the input capacitance
of the buffers that drive other buf_16. A buf_8 has 0.51 of buf_16's
internal energy and 8.6 fF of input, against 17.1 fF. This saves about
15.0 mW of internal and 3.3 mW of switching power. A buf_4 has 0.26 of
buf_16's internal energy and 3.7 fF of input, saving about 22.6 mW and
5.2 mW. A weaker buffer gives a slower slew and may need more levels or
buffers for the same skew, and the estimate takes neither into account.

Not done and weaknesses
-----------------------

- The clock-pin figure rests on OpenSTA adding the default internal_power
  group of sg13g2_sdfrbpq_1's CLK pin to its state groups. Under the usual
  reading, where the default applies only to states that no ``when``
  covers, a held flip-flop would cost about 21 fJ and not 35.5 fJ per
  cycle. The sign-off total would then be lower by roughly 13 mW. This was
  not settled.
- The Clock group comes from OpenSTA keeping its clock network after
  ``delete_clock``. It agrees with the sign-off's grouping within 0.003 mW,
  but it depends on that behaviour of the tool.
- The load share of most banks is assumed (0.26 or 0.05). For most enabled
  registers the hold multiplexer was merged into o21ai and a21oi cells, so
  its select could not be read.
- Typical corner only. No tree of smaller buffers or gated layout was built.

Tree buffer trial
-----------------

The tree builder was then run alone on release 1.0's placed database
(build/flow/results/nbfe/3_place.odb), once with its own choice of buffers
and once limited to sg13g2_buf_8, with the flow's other settings (clusters
of 8, buffers every 100 um), by scripts/cts_trial.tcl at the typical corner
with placement wires and the default activity on data nets. The clock
group's power does not depend on the data activity. From the two logs::

    own choice   Clock  4.28e-02  1.96e-02  3.73e-06  6.24e-02  14.7%
    buf_8 only   Clock  2.17e-02  1.61e-02  1.90e-06  3.78e-02   9.4%

=========================  ================  ================
Figure (typical)           own choice        sg13g2_buf_8
=========================  ================  ================
clock group power          62.4 mW           37.8 mW
tree buffers               2,435 buf_16,     2,460 buf_8
                           128 buf_8, 1
                           buf_2
register latency           1.82 to 2.48 ns   1.85 to 2.48 ns
skew                       0.66 ns           0.62 ns
slew, cap, fanout          none over         none over
=========================  ================  ================

The insertion delay and skew are the same, and the clock power falls by
24.6 mW (39%) at this corner and activity. The flow's tree stage therefore
takes sg13g2_buf_8 only (CTS_BUF_LIST). These trial trees are not the
flow's: the macro clock pins are not moved and no repair followed.

Release 1.1 (power-2)
---------------------

``make power-report`` on the sign-off folder of signoff-11a (release 1.1's
revision A, runs/signoff_1_1.rst) ran the same scripts on 1.1's database,
with its own workload annotation from that sign-off run. The report_power
total, 67.6513 mW, is 0.0044% under the sign-off's 67.6543 mW, and the
instance table equals the sign-off's. runs/power_2/summary.txt is the full
output.

======================================  ==========  ==========
Part, mW                                1.0         1.1
======================================  ==========  ==========
tree buffers and inverters              45.784      19.192
clock gates                             0.021       0.258
flip-flop clock pins                    32.328      18.625
clock network                           78.134      38.076
sequential data (internal, switching)   10.761      11.288
combinational                           18.264      17.490
SRAM macros                             0.801       0.801
total (sign-off)                        107.960     67.654
======================================  ==========  ==========

The tree holds 2,643 sg13g2_buf_8 (1.0: 2,316 sg13g2_buf_16), whose leaf
level costs 11.0 mW against 28.3 mW. A free-running flip-flop's clock pin
still costs 3.9 uW, and the 8,006 flip-flops behind the 111 gates average
1.27 uW. The largest units are the two channels (14.2 and 13.8 mW, against
18.1 and 17.6 mW), whose integrators, FIR accumulator and mixer products
load in most cycles and keep their clock, and the pass-through stages
(6.7 mW), which have no enable.

The estimate of this section's first part (gating 18 to 23 mW, smaller
tree buffers 18 to 28 mW) is met in sum: the clock network fell by
40.1 mW. The clock-pin figure still rests on OpenSTA's reading of the
flip-flop's default internal-power group, as for 1.0.

Release 1.1 on the 300 um tree (power-3)
----------------------------------------

``make power-report`` on the sign-off folder of signoff-12a (route-8,
buffers every 300 um, runs/signoff_1_1.rst) gives 66.5054 mW from the
sign-off; report_power's total is 0.0046% under it. runs/power_3/summary.txt
is the full output.

======================================  ==========  ==========
Part, mW                                power-2     power-3
======================================  ==========  ==========
tree buffers and inverters              19.192      18.184
clock gates                             0.258       0.258
flip-flop clock pins                    18.625      18.625
clock network                           38.076      37.067
combinational                           17.490      17.372
total (sign-off)                        67.654      66.505
======================================  ==========  ==========

The tree holds 2,515 sg13g2_buf_8 against 2,643, and its buffers and
inverters take 1.0 mW less. The flip-flops' clock pins and the gates are
unchanged, since the RTL is the same.
