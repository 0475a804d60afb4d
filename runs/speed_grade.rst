Speed grade 122.88 MHz (release 1.2)
====================================

Release 1.2 closes both revisions at core_clk 8.138 ns (Eleuthera-NBFE
specification, Speed grade 122.88 MHz). This page records the runs that
decided the RTL change and the flow at the new period; the release runs
(clean-9, release-16a, release-16b) are in runs/release.rst. Every figure is
sign-off's at the slow corner (1.08 V, 125 C) for setup and the fast corner
(1.32 V, -40 C) for hold unless it says otherwise.

Before: release 1.1.1's layout at 8.138 ns (before-1)
-----------------------------------------------------

Run before-1 is ``signoff run signoff/nbfe.toml --only timing -D
flow=flow-111 --out build/signoff/before-1``: sign-off's timing checks with
the 8.138 ns constraints on a copy of 1.1.1's final database of revision A
(route-8, eco/6_final.odb, byte for byte clean-7's). Every timing check
passes (parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc):

::

    figures: period_ns=8.138 setup_slack_ns=0.051982 hold_slack_ns=0.053457 timed_endpoints=53676
             exceptions=14 excepted_endpoints=13468 max_delays_ns=8.138

Setup falls from +0.424 ns at 8.51 ns (release-15a) to +0.052 ns, 0.372 ns,
the change of period. Hold is unchanged. The endpoints with setup slack under
+0.15 ns in the functional mode at the slow corner are read from the
timer's endpoint list (timing/func/slow_1p08V_125C/sta.tsv of before-1).
There are five, all of one family:

==============================  ======================  =========  ========  ==========================================
Family                          Endpoints under +0.15   Worst ns   Stages    Cause
==============================  ======================  =========  ========  ==========================================
accumulator forwarding,         4 in accumulator 0,     +0.052     39 to 46  logic depth: stage-3 address, four 9-bit
stage_addr[3] to buffer_data    1 in accumulator 1                           compares, the forwarding select and the
                                                                             32-bit add into the write buffer; 20 to 32
                                                                             of the cells at drive 1; 0.19 to 0.27 ns
                                                                             of clock skew against it
==============================  ======================  =========  ========  ==========================================

No other family is under +0.15 ns in either mode or at any corner. The next
ones, for the record, from the same list (worst endpoint of each, slow
corner, functional mode):

======================================================  ========  ===========
Family                                                  Worst ns  Endpoints
                                                                  under +0.6
======================================================  ========  ===========
combiner phase loop, state to sine                      +0.262    16
accumulator 1, SRAM read data to its output register    +0.332    64
set sequencer 1 sizing to demodulator stream data       +0.343    31
channel 1 mixer, input to cosine product                +0.356    6
channel 1 NCO, mixing phase to sine                     +0.361    5
combiner DMRS loop, phase and frequency shift           +0.391    16
accumulator 0 stage address to the combiner's queue     +0.429    12
(through the same compares)
======================================================  ========  ===========

Gating checks keep +0.843 ns (channel 1's FIR output gate), the worst
output path +1.171 ns (pt_out), scan-mode recovery +1.490 ns (core_rst_n
into channel 1) and hold +0.053 ns. The worst paths of before-1, as
scripts/worst_paths.py reads them, are in runs/before_1/worst_paths.rst.

RTL change
----------

The accumulator's four compares are made a cycle earlier, in stage 2,
against the entries as the buffer and the history register will hold them,
and the match flags are registered (Set control, accumulation and the
demodulator stream, Forwarding; review S4). The stage-3 address now reaches
only the registered compare of the stage that it follows, and the add into
the write buffer starts from registered flags. Nothing else in the RTL
changes, since no other family is under +0.15 ns.

Checks of the change:

* formal-12: ``make -C tests/unit/sets formal``, the accumulator's proof by
  induction with the RTL's four new assertions, passes in 9 s. With the old
  entry's next flag taken from the stage compare in place of the young
  entry's compare, the induction fails on a_match_old and on the read
  values (seen once, with the RTL restored after).
* unit-12: ``make unit``, every unit bench against the C model.
* bench-12: sign-off's bench check at 8.138 ns, the twelve runs of the
  locked top-level bench, 16 of 16 items passed, 263 sample pairs a
  kilocycle.

Flow at 8.138 ns (flow-18, commit 07049c3)
------------------------------------------

The flow ran from synthesis with the new period (ABC_CLOCK_PERIOD_IN_PS
8138) and everything else as in 1.1.1: floorplan, outline, macro places,
pins, power grid, scan targets, the tree builder's settings and the
clock-gate latencies before the tree. No report showed a cause to change
any of them. Stage threads are pinned (6 for placement, 8 for routing, 6 for
the ECO).

=====================================  ===========================  ==========================
Stage                                  flow-18 at 8.138 ns          1.1.1 at 8.51 ns
=====================================  ===========================  ==========================
synthesis, cells (logic and buffers)   74,702 (70,978 and 3,724)    74,863 (71,092 logic)
synthesized area                       2,007,802 um2                n/a
flip-flops                             10,161                       10,173
detailed placement, setup, slow, func  +0.350 ns, 0 failing         +0.217 ns (place-8)
placement, worst gate enable           +1.842 ns                    +1.850 ns (place-8)
utilization after placement            52.3%                        52.3% (place-8)
tree, core_clk registers, mean         2.634 ns (spread 0.683)      2.745 ns
tree, port registers from their mean   0.301 ns                     0.300 ns
repair after the tree                  no setup miss, 2,825 hold    n/a
                                       buffers
global route, overflow                 0                            0 (grt-5)
global route, setup, slow, func        +0.023 ns, 0 failing         +0.020 ns (grt-5)
global route, worst gate enable        +1.427 ns                    +1.309 ns (grt-5)
detailed route                         0 violations, 17 min         n/a
=====================================  ===========================  ==========================

The flip-flop count falls by 12: the accumulators gain their four match
flags each, and lose the older history entry's address and valid flag,
which only the new assertion reads. The placed and global-route figures are
the project's reports (``make place-report``, ``make tree-report``, ``make
grt-report``: slow corner, placement or global-route wires, 5% derate and
0.26 ns uncertainty), taken before detailed routing started. Global-route
setup is read with the platform's wire values; the repair inside the stage
counts Metal5 at 2.4 times its capacitance and ended at -0.055 ns on one
NCO endpoint, which extraction then cleared.

The route stage's antenna repair ran its five rounds with one net left
over after each, and the last detailed route cleared it (0 antenna nets at
the end).

The timing ECO (``make timing-eco``) started from the routed database at
+0.395 ns setup and -0.063 ns hold (its own extraction, slow and fast), and
added 9 hold buffers and 5 electrical buffers and resized 6 cells.

check-18a (failed)
~~~~~~~~~~~~~~~~~~

``signoff run signoff/nbfe.toml --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,timing,goals``
on that ECO's database failed one check::

    FAIL  clocks       14 of 16 items passed, 300 s
            fail slew/func/typ_1p20V_25C: 190.59 ps (at most 150), u_ctrl/pin_data[30]$_DFF_P_/CLK; 1 of 10161 pins over
            fail slew/scan/typ_1p20V_25C: 190.59 ps (at most 150), u_ctrl/pin_data[30]$_DFF_P_/CLK; 1 of 10161 pins over

(goals could not judge the throughput, as the bench was not in the run;
every other check passed, setup +0.395 ns, hold +0.054 ns, power
69.643 mW.) The tree builder had hung u_ctrl/pin_data[30], a grant input
register, straight on the branch net clknet_6_53__leaf_core_clk_regs, 770 um
(Manhattan) from its sg13g2_buf_8, beside four leaf buffers. The same was
true of five more registers, two of them within 5 ps of the limit
(u_dfe_rx/pin_strobe 146.9 ps, u_dfe_rx/pin_valid 145.0 ps at the typical
corner). 1.1.1's layout had such registers too, up to 842 um from their
buffer, and passed at 130 ps.

The fix is in the timing ECO (flow/timing_eco.tcl): each register whose clock
pin has a slew over 0.15 ns at the slow corner, about 105 ps at the typical
one, gets a sg13g2_buf_8 of its own beside it, ahead of repair, so that the
hold that the later clock costs is repaired with the rest. Six registers
got one (slow-corner slews 0.155 to 0.262 ns).

check-18b
~~~~~~~~~

The same ECO with the clock-pin step (commit 447855c): 27 cells added, 5
moved, 6 resized. ``signoff run signoff/nbfe.toml --only
timing,antenna,routing,power`` passes every check::

    PASS  clocks       16 of 16 items passed, 272 s
    figures: wire_length_um=4.7342e+06 power_mw=69.703 period_ns=8.138 setup_slack_ns=0.39509 hold_slack_ns=0.051836
             timed_endpoints=53640 exceptions=14 excepted_endpoints=13480 max_delays_ns=8.138

The ECO's incremental route also rewired 25 nets that it had not changed
(compare_wires, build/flow/results/nbfe/eco/wires.txt), by fractions of a
um2 of metal, as the router moves neighbours of the nets it routes.

Before and after
~~~~~~~~~~~~~~~~

=======================================  =========================  ======================
Figure, revision A at 8.138 ns           before-1 (1.1.1's layout)  check-18b (447855c)
=======================================  =========================  ======================
setup slack, func, slow                  +0.052 ns                  +0.395 ns
worst family                             accumulator forwarding     see the worst paths
hold slack, fast                         +0.053 ns                  +0.052 ns
workload power, typical                  n/a                        69.703 mW
=======================================  =========================  ======================

The 117.5 MHz grade (grade-117)
-------------------------------

``make timing-117`` runs sign-off's timing checks on revision A's final
database (check-18b's) with core_clk at 8.51 ns. It writes copies of the
functional constraints, the limits and design.json into build/grade-117
with the period, the one-period bounds, and the design's period and target
at 8.51 ns, every other line unchanged, and checks that each edit was made.
The port budgets stay as they are, since each is already the larger of the
stated time and its share of 8.51 ns (review S2). All eight timing checks
pass (parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc)::

    figures: period_ns=8.51 setup_slack_ns=0.76709 hold_slack_ns=0.051836 timed_endpoints=53640
             exceptions=14 excepted_endpoints=13480 max_delays_ns=16.648

So the layout of 1.2 also serves the 117.5 MHz grade, with +0.767 ns of
setup slack against 1.1.1's +0.424 ns. (max_delays_ns adds up the bounds of
both modes: 8.51 ns in func and 8.138 ns in scan, where the crossing bound
stays at the functional grade's period.) A first version of the target,
without the copy of design.json, failed only the sdc check's item
target/core_clk (8.51 ns against the design's target of 8.138 ns), with the
same slacks.

Power on the workload (signoff-18a, power-4)
--------------------------------------------

Sign-off's power check on the final database of A (whole run signoff-18a,
typical corner, activity of the workload run at 8.138 ns) gives 69.703 mW,
under the specification's 73.0 mW. ``make power-report`` on that run's folder
writes the breakdown (runs/power_4/summary.txt); 1.1.1's is power-3
(runs/power_3/summary.txt, route-8 at 8.51 ns, the same workload). The
third column is 1.1.1's figure times 8.51/8.138, what the same layout would
draw at the shorter period (review S1):

=======================  ===========  ==============  ============  ========
Group, mW                1.1.1 at     1.1.1 scaled    1.2 at        1.2 less
                         8.51 ns      to 8.138 ns     8.138 ns      scaled
=======================  ===========  ==============  ============  ========
clock network            18.442       19.285          19.564        +0.279
sequential               29.890       31.256          31.159        -0.097
combinational            17.372       18.166          18.138        -0.028
SRAM macros              0.801        0.838           0.842         +0.004
total                    66.505       69.546          69.703        +0.157
=======================  ===========  ==============  ============  ========

======================================  ==========  ==========  =======
Unit, mW                                1.1.1       1.2         ratio
======================================  ==========  ==========  =======
clock tree                              18.184      19.294      1.061
channel 1                               14.157      14.711      1.039
channel 0                               13.773      14.460      1.050
pass-through stages                     6.744       6.960       1.032
FFT                                     2.517       2.656       1.055
accumulator 0                           2.093       2.170       1.037
accumulator 1                           2.105       2.162       1.027
flip-flop clock pins (clock-only run)   18.625      19.402      1.042
======================================  ==========  ==========  =======

The total is 0.2% over 1.1.1's scaled figure, so the bank gating of 1.1 is
kept whole: the 111 gates stand and 8,006 flip-flops sit behind them, as in
1.1.1. The 12 fewer flip-flops (10,161 against 10,173) are free-running
ones, the accumulators' 20 history bits less and 8 match flags more. The
clock tree, with 16 more buffers and inverters (3,218), takes the 0.28 mW.

Function checks at 8.138 ns (fn-2)
----------------------------------

``signoff run signoff/nbfe.toml --only lock,design,bench,gatesim,coverage,mutants``
on the RTL and synthesized netlist of 07049c3 passes all six checks. The
locked bench's twelve runs take 68 s together at the new period (the open
40 s advice stands, runs/function.rst).

==========================================  ================  ==================
Figure                                      1.1.1 (fn-1)      1.2 (fn-2)
==========================================  ================  ==================
lines, branches covered                     99.20%, 98.87%    99.21%, 98.87%
mutants caught, all modules (bar 26)        28 of 30          28 of 30
mutants caught, control logic (bar 14)      16 of 20          16 of 20
gate-level runs                             24 of 24          24 of 24
throughput, sample pairs a kilocycle        263               263
==========================================  ================  ==================

The draw is the same, and so are the six survivors, whose reasons are in
runs/function.rst: 18 (accumulator 0's buffer_data[86] stuck at 0, now
reported at line 226 of rtl/nbfe_accumulator.sv), 21, 92, 97, 99 and 101.
No mutant falls in the new compare logic. signoff-18a, the whole run on
447855c, gives the same figures.

Whole sign-off of A on the working build (signoff-18a)
------------------------------------------------------

``signoff run signoff/nbfe.toml -j 6`` on 447855c's final database of A
passes 29 checks and fails record alone::

    FAIL  record       12 of 16 items passed, 0 s
            fail excepted_endpoints: 13480, recorded as 13468 (within 0.02)
            fail max_delays_ns: 8.138, recorded as 8.51 (within 0.17)
            fail period_ns: 8.138, recorded as 8.51 (within 0.17)
            fail power_mw: 69.703, recorded as 66.505 (within 1.33)
    SIGNOFF FAIL nbfe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv held 1.1.1's figures, at 8.51 ns. The new period, the
bounds that follow it and the power that comes with it are the change
itself, so the figures are recorded again on both revisions' databases
(record-18a and record-18b, whole runs with ``--record``). Revision B's ECO
on this database (eco-b-18, ``make eco-b``) added 67 buffers and moved
nothing, in sign-off's count, which leaves out the 54 antenna diodes that
its routing placed (1.1.1: 71), under the 1,000-cell limit. ``make
checks-b`` on B passed. ``make checks`` on A passed: the
floorplan check, TopMetal2, the scan shift through all 12 chains (11 core
chains of 902 to 910 flip-flops and a ring chain of 195) and the four-state
reset check.

A clean build (clean-8, stopped)
--------------------------------

``make signoff`` at 447855c in a clean clone beside the locked limits, with
an empty build folder, rebuilt A to its final database and GDS. Its
synthesized netlist, routed database, final database after the timing ECO,
its DEF and netlist are byte for byte flow-18's, and scripts/same_layout.py
finds its GDS equal to flow-18's (12,487,304 records). The run was stopped
there, as its sign-off would have met the old record as signoff-18a did; a
clean ``make signoff`` at the commit that holds the new records is the next
run of the release. An earlier clean run at 3da0d63 was stopped in detailed
routing when check-18a showed the clock-pin slew.

Records (record-18a, record-18b)
--------------------------------

Whole runs with ``--record`` on the same databases write the figures of
both revisions into runs/signoff.csv, and pass every other check::

    SIGNOFF PASS nbfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nbfe_b: 30 passed; not applicable: rebuilt, levels, faults, record

======================================  =============  =============
Figure                                  A, record-18a  B, record-18b
======================================  =============  =============
setup slack, func, slow                 +0.395 ns      +0.395 ns
scan-mode setup slack, slow             +1.079 ns      +1.079 ns
hold slack, fast                        +0.052 ns      +0.052 ns
worst pass-through output               +1.551 ns      +1.551 ns
worst demodulator output                +2.819 ns      +1.090 ns
worst grant input                       +2.502 ns      +1.651 ns
insertion delay, core_clk, slow, mean   2.309 ns       2.309 ns
port skew, core_clk, slow               0.320 ns       0.320 ns
clock-pin slew, typical                 88.0 ps        88.0 ps
workload power, typical                 69.703 mW      69.705 mW
placed cells, cell area                 91,300,        91,421,
                                        1,432,378 um2  1,433,645 um2
mutants, all and control                28/30, 16/20   28/30, 16/20
======================================  =============  =============

Revision B's demodulator outputs keep +1.090 ns against 4.43 ns and its
grant inputs +1.651 ns against 4.681 ns. ``--record`` takes record out of
the verdict, so the next whole run on these databases, the clean
``make signoff`` of the release, is the first to compare them; clean-9 and
the release runs did, and passed (runs/release.rst).

Worst paths of 1.2 (record-18a, record-18b)
-------------------------------------------

runs/record_18/worst_paths.rst is written by scripts/worst_paths.py from
record-18a's and record-18b's reports; B's paths equal A's but for hold
within 1 ps. The release runs wrote the same paths and slacks again
(runs/release_1_2/worst_paths.rst, runs/release.rst).

=============  =========================================  ========  ==================================================
Kind           Path                                       Slack ns  Limited by
=============  =========================================  ========  ==================================================
func setup     channel 0, NCO sine[3] to the mixer's      +0.395    logic depth (23 stages, 17 at drive 1), and the
               sine product low_product[19]                         launch clock 0.719 ns later than the capture
func setup     FFT sequencer tag_position[6] to the       +0.397    logic depth (21 stages), launch 0.676 ns late
               butterfly's sine[1]
func setup     accumulator 0, SRAM read_data[8] to        +0.536    logic depth (38 stages: select and 32-bit add),
               buffer_data[31]                                      launch 0.693 ns late
scan recovery  core_rst_n into the combiner               +1.079    the reset's buffer tree (13 buffers), 8.138 ns
                                                                    bound
func hold      channel 1 FIR out_data[47] to capture      +0.052    clock skew (capture 0.224 ns after launch)
               port 3's wr_data_q[15]
=============  =========================================  ========  ==================================================

The accumulator's forwarding compare, the worst family of before-1, is no
longer among them. Each of the three worst setup paths launches from a
register behind a clock gate (the NCO's phase and beat gates, the FFT
sequencer's, the accumulator's SRAM output register beside its macro, which
is clocked early) into an ungated bank, and loses about 0.7 ns to that
skew. What would be tried next, if margin were wanted: balance the gated
subtrees' latency against the free-running leaves of the same units after
the tree (insert_buffer on the capture banks' leaf nets, as useful skew),
or give the NCO-to-mixer and sequencer-to-butterfly paths a stage of their
own; both change the timing at the cost of hold margin or a cycle of
latency, and neither is needed at +0.395 ns.

CI (ci-10)
----------

``.ci/run`` in a clean clone of 8bebf9c with an empty HOME passed in 10
minutes 37 seconds: the model, every unit bench, ``make bench-faults`` (164
runs at 8.138 ns, 0 not as expected), sign-off's lock, design, bench,
coverage and mutants, and beside them the flow through global placement
with its checks and ``signoff run --early``.
