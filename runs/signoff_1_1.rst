Release 1.1 layout and sign-off (route-7, route-8, clean-5, clean-6 and their sign-off runs)
============================================================================================

Release 1.1 beside the lock: clean-6 at commit f18445a
------------------------------------------------------

clean-5 ran in a clone that does not sit beside the locked limits, so its
lock check had nothing to compare. ``make signoff`` was therefore started
again at 07:49 in a clean clone of commit f18445a beside them, with an
empty build folder (run clean-6). Between bf13394 and f18445a only
documents, run records and ``make bench-faults`` changed, and the RTL, the
benches, the flow and signoff/ are the same. The flow to GDS and the timing
ECO ended at 09:17, and the final odb, def and netlist are byte for byte
route-8's, the GDS the same by scripts/same_layout.py. The timing ECO
reported the same 397 rerouted nets as route-8's (wires.txt). A's whole
sign-off ends::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1807 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

and B's, on a database byte for byte eco-b4's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 387 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

``make checks`` and ``make checks-b`` passed (scan shift 12 passed, reset 4
passed, floorplan, TopMetal2 with no shape), and ``make signoff`` ended
with exit 0 at 10:40:16, after 2 hours 51 minutes. Setup +0.424 ns, hold
+0.053 ns, 66.51 mW (B 66.51 mW) and B's 71 added cells with none moved
equal clean-5's.

``signoff run signoff/nbfe.toml --release -j 7 --out
build/signoff/release-14a`` in clean-6's checkout, beside the lock, ends
as release-13a did::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 2012 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL nbfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The same run of signoff/nbfe_b.toml after it (release-14b) ends as
release-13b did::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1683 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL nbfe_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At the release commit, then, every check passes on both revisions but
mutants, which counts the locked bench alone.

``make ci`` in a clean clone of commit 8ff99ca with its own empty HOME,
beside clean-6's flow (run ci-7), passed in 780 s. From that commit the
layout part runs beside the function part, and the faults target runs four
runs at a time. ci-6 took 31 minutes, in series, on a busier machine.
``make ci`` at commit 8409046, with the second bench's eight runs, passed
in 823 s in the same way (ci-8), mutants taking 558 s of it, beside the
two mutants runs of runs/function.rst.

Release 1.1 at commit bf13394: clean-5, release-13a and 13b
-----------------------------------------------------------

Commit bf13394 adds the second top-level bench (runs/function.rst, mut-4)
to the sign-off configuration and empties signoff/pending. ``make signoff``
was started at that commit in a clean clone with an empty build folder
(run clean-5) at 04:07:49. The flow to GDS and the timing ECO ended at
about 05:50. Synthesis, global placement and the final database after the
ECO came out byte for byte as route-8's (1_synth.v, 3_3_place_gp.odb,
6_final.odb, 6_final.def, 6_final.v), and scripts/same_layout.py finds the
final GDS the same as route-8's. A's whole sign-off then ends::

    PASS  mutants      2 of 2 items passed, 2285 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nbfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone does not sit beside the locked limits, so sign-off found no lock
to compare and gave lock as not applicable. The release runs below ran in
the main checkout, where lock passes (0 of 8 locked files changed).
Record passes against route-8's recorded figures, excepted endpoints among
them (13,468). ``make checks`` passed: the floorplan check, TopMetal2 with no
shape, the scan shift through 12 chains of 10,173 flip-flops and the
four-state reset check.

Revision B's ECO beside A's sign-off gave a final database equal to
eco-b4's (6_final.odb, .def and .v byte for byte, the GDS by
scripts/same_layout.py), and B's whole sign-off ends::

    PASS  frozen       6 of 6 items passed, 363 s
    PASS  mutants      2 of 2 items passed, 1856 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nbfe_b: 30 passed; not applicable: lock, rebuilt, levels, faults

``make checks-b`` passed (floorplan in B's mode, scan shift 12 passed,
reset 4 passed, TopMetal2). ``make signoff`` ended with exit 0 at
07:10:26, after 3 hours 3 minutes, beside the extra-rule and release runs
and CI.

Every figure of clean-5's report equals route-8's: setup +0.424 ns and
hold +0.053 ns, 66.51 mW, insertion delay 2.432 ns, port skew 0.220 ns,
91,631 placed cells in 1,434,160 um2. Coverage with both benches is 99.20%
of lines and 98.87% of branches, and mutants 28 of 30 over all modules and
16 of 20 in control logic.

``signoff run signoff/nbfe.toml --release -j 5 --out
build/signoff/release-13a`` and the same for nbfe_b (release-13b), in the
main checkout at commit bf13394 on route-8's and eco-b4's databases, which
equal clean-5's, end::

    FAIL  mutants      1 of 2 items passed, 2367 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL nbfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 2959 s
    SIGNOFF FAIL nbfe_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release only the design's own bench counts for mutants, and that bench
is release 1.0's locked bench, which catches 24 of the 30 mutants drawn
from 1.1's RTL (bar 26). The release bar is therefore not met on either
revision, and every other check passes there, lock and record among them.

Extra DRC rules (drcx-13a, drcx-13b)
------------------------------------

``make drc-extra-a SIGNOFF_CORES=4`` and ``make drc-extra-b
SIGNOFF_CORES=4`` ran side by side in the main checkout at commit 7fbd1c0,
on route-8's and eco-b4's final GDS, from 01:43. Each ran the main rule
sets and the six extra ones, 862 KLayout rules, and no report holds a
marker::

    PASS  drc          3 of 3 items passed, 13561 s
    PASS  drc          3 of 3 items passed, 13760 s

Rule set extra0 ended at 04:05 and extra4 at 05:29, alone for its last
hour and a half. Both GDS equal clean-5's (scripts/same_layout.py), and
only the sign-off configuration, a bench and documents differ between
7fbd1c0 and bf13394.

Views (views-6) and CI (ci-6)
-----------------------------

``make views`` in clean-5's checkout after the target built both
revisions' views in 9 minutes 18 seconds, and the view check passed on
each with 1.1's counts (473 ports and 717 arcs at each corner, 217 output
arcs in corner order, slow SPEF 843.8 pF for A and 846.3 pF for B). It
names clean-5's verdicts, SIGNOFF PASS for both databases.

``make ci`` in a clean clone of commit fa388f7 with an empty build folder
and its own HOME passed in 31 minutes, beside clean-5's sign-off and
release-13b, so more than the machine's cores were busy for most of it.
It now includes ``make bench-faults`` (48 runs, 0 not as expected) and
the second bench in sign-off's mutants. The apt step of .ci/run was not
part of this run.

Route-8 (buffers every 300 um): signoff-12a, eco-b4, signoff-12b
----------------------------------------------------------------

Route-8 is ``make signoff`` in the main build at commit 2abda3b, whose
only change to the flow is the tree builder's buffer spacing, 300 um where
route-7 had 200 um (runs/clock_tree.rst, tree-7). The stamps reran the flow
from synthesis, since the settings moved out of flow/config.mk; synthesis
and placement came out byte for byte as route-7's. The tree stage added 5
hold buffers (route-7: 139), global routing left no overflow with setup at
+0.029 ns and hold at +0.102 ns, detailed routing ended with no violation,
and the timing ECO found setup at +0.424 ns and hold at +0.048 ns before
it and added 12 buffers, moved 1 cell and resized 2 for 7 fanout and 1
capacitance violations. The whole ``make signoff`` took 119 minutes. The
layout picture runs/route_1_1.png is route-8's.

Revision A's whole sign-off (signoff-12a, 7 cores) passes every check but
two, as on route-7::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 13468, recorded as 13470 (within 0.02)
    SIGNOFF FAIL nbfe (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The recorded figures are route-7's, and all but the count of excepted
endpoints lie within their tolerance. Mutants stays open with the same
draw (24 of 30, 16 of 20). ``make checks`` passed (scan shift 12 passed,
reset 4 passed, floorplan, TopMetal2).

Revision B's unchanged ECO script on route-8's final database (eco-b4)
added 71 cells and moved none; sign-off counts 71 ECO cells. Its own
repair, on placement wires with every cell but the changed ones held,
read -0.133 ns at the enable of channel 1's FIR output gate and left it;
with sign-off's extraction that enable has +1.215 ns on B's final database
(runs/clock_tree/gates_signoff_12b.txt). B's whole sign-off (signoff-12b)
ends the same way, frozen included::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 13468, recorded as 13470 (within 0.02)
    SIGNOFF FAIL nbfe_b (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults

``make checks-b`` passed (scan shift 12 passed, reset 4 passed,
floorplan in B's mode, TopMetal2). B's budgets hold on route-8's tree: the
worst demodulator output has +1.332 ns at the slow corner (route-7:
+1.442 ns, 1.0: +1.330 ns), and the slack check, which times every grant
input against its 55% budget, passed. On A the worst output is pt_out[50]
with +1.548 ns (route-7: +1.748 ns, 1.0: +2.153 ns). These are sign-off's
output_setup items of its slack check.

=====================================  ===============  ================  ================
Figure (sign-off's report)             1.0, release-4a  route-7, 11a      route-8, 12a
=====================================  ===============  ================  ================
power, workload at typical             107.96 mW        67.65 mW          66.51 mW
clock network group                    45.81 mW         19.45 mW          18.44 mW
setup slack, func, slow                +0.278 ns        +0.320 ns         +0.424 ns
scan-mode setup slack, slow            +0.755 ns        +1.883 ns         +1.862 ns
hold slack, fast                       +0.029 ns        +0.037 ns         +0.053 ns
insertion delay, core_clk, slow        2.742 ns         2.786 ns          2.432 ns
clock skew                             0.652 ns         0.771 ns          0.760 ns
port skew (limit 0.5 ns)               0.192 ns         0.257 ns          0.220 ns
clock-pin slew at typical (limit 150)  111 ps           130 ps            134 ps
placed cells                           100,314          92,105            91,631
cell area                              1,541,946 um2    1,443,362 um2     1,434,160 um2
utilization after routing              57.8%            55.4%             55.2%
wire length                            4,947,977 um     4,711,991 um      4,703,203 um
static IR drop, VDD                    0.058%           0.037%            0.043%
DRC markers                            0                0                 0
B: ECO cells, power                    67, 107.96 mW    71, 67.66 mW      71, 66.51 mW
=====================================  ===============  ================  ================

The insertion delay is now 0.310 ns shorter than 1.0's, which meets the
plan, and the port registers' skew is back to within 0.03 ns of 1.0's.

``signoff run signoff/nbfe.toml -j 7 --record --out
build/signoff/record-12a``, a whole run on route-8's database beside
``make drc-extra-a``, wrote A's 14 figures into runs/signoff.csv and ends::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nbfe (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Against route-7's recorded figures the timed endpoints fell from 53,677 to
53,676 and the excepted ones from 13,470 to 13,468, with the same 14
exceptions; the cause of the difference of two was not traced.
``signoff run signoff/nbfe_b.toml -j 7 --record --out
build/signoff/record-12b`` then recorded B's 15 figures (the ECO's 71 cells
among them) and ends::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nbfe_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Release runs (release-12a, release-12b)
---------------------------------------

``signoff run signoff/nbfe.toml --release -j 7 --out
build/signoff/release-12a`` and the same for nbfe_b (release-12b), on
route-8's and eco-b4's databases with the figures recorded, end::

    FAIL  mutants      1 of 2 items passed, 1602 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL nbfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF FAIL nbfe_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release run allows nothing open, so mutants fails where the other runs
list it as pending. Every other check of both revisions passes at the
release bars, record and frozen among them.

Strict antenna reading of route-8 (antenna-12a, antenna-12b)
------------------------------------------------------------

scripts/antenna_strict.sh on route-8's final GDS and on eco-b4's finds no
marker on either (runs/antenna_1_1/a12_summary.txt, b12_summary.txt)::

    markers 0, over 200: 0

Extra DRC rules on route-8 (drcx-12a, stopped)
----------------------------------------------

``make drc-extra-a SIGNOFF_CORES=4`` on route-8's final GDS ran beside the
record, view and release runs and was stopped after 3 hours 19 minutes,
with one KLayout rule set (extra4) still running, so sign-off gave no
verdict. In 1.0 the same run took 2 hours 53 minutes alone
(drc-extra-a). Neither revision of 1.1 has a result with the kit's extra
rules.

CI (ci-5)
---------

``make ci`` in a clean clone of commit 282c9d9 with an empty build folder
and its own HOME passed in 14 minutes 22 seconds.
The apt step of .ci/run was not part of this run.

Route-7 (buffers every 200 um)
------------------------------

Route-7 is ``make signoff`` at commit 660321f's flow with the post-tree
hook of the next commit, in the main build: the tree of tree-6, global
routing (grt-5), detailed routing to no violation, fill, the final stage
and the timing ECO, which added 8 buffers, moved 1 cell and resized 3 for 7
nets over their fanout or capacitance limit, with no setup or hold repair
needed (extracted slack before it +0.338 ns setup and +0.029 ns hold). The
ECO's incremental routing ended with no violation. Then came revision A's
whole sign-off (signoff-11a, 7 cores, 23 minutes), ``make checks``, revision
B's ECO beside it and B's whole sign-off. The layout picture is
runs/route_1_1.png.

signoff-11a ends::

    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 1.4434e+06, recorded as 1.542e+06 (within 3.08e+04)
            fail excepted_endpoints: 13470, recorded as 13446 (within 0.02)
            fail power_mw: 67.654, recorded as 107.96 (within 2.16)
            fail synth_cells: 74863, recorded as 85030 (within 1.7e+03)
            fail wire_length_um: 4.712e+06, recorded as 4.948e+06 (within 9.9e+04)
    SIGNOFF FAIL nbfe (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passes: slack (39 items), electrical, clocks, corners,
constrained, exceptions, sdc, power, ir, drc, lvs, routing, antenna,
gatesim on both netlists, rtl, equiv, crossings, structure, coverage and
bench. The record check compares the figures with runs/signoff.csv, which
still holds release 1.0's, and fails where 1.1 moved them, as it should
until 1.1's figures are recorded with ``--record``. Mutants stays open
(runs/function.rst, mut-2): this run's draw is the same, with 24 of 30
caught over all modules and 16 of 20 in control logic. ``make checks``
passed: the floorplan check, no shape on TopMetal2, the scan shift through
12 chains (10,173 scan flip-flops, 12 passed) and the four-state reset
check (4 passed).

=====================================  ===============  ================
Figure (sign-off's report)             1.0, release-4a  1.1, signoff-11a
=====================================  ===============  ================
power, workload at typical             107.96 mW        67.65 mW
clock network group                    45.81 mW         19.45 mW
sequential                             43.09 mW         29.91 mW
combinational                          18.26 mW         17.49 mW
SRAM macros                            0.80 mW          0.80 mW
setup slack, func, slow                +0.278 ns        +0.320 ns
scan-mode setup slack, slow            +0.755 ns        +1.883 ns
hold slack, fast                       +0.029 ns        +0.037 ns
insertion delay, core_clk, slow        2.742 ns         2.786 ns
clock skew                             0.652 ns         0.771 ns
port skew (limit 0.5 ns)               0.192 ns         0.257 ns
clock-pin slew at typical (limit 150)  111 ps           130 ps
synthesized cells, logic cells         85,030, 80,145   74,863, 71,092
flip-flops                             10,171           10,173
placed cells                           100,314          92,105
cell area                              1,541,946 um2    1,443,362 um2
utilization after routing              57.8%            55.4%
wire length                            4,947,977 um     4,711,991 um
static IR drop, VDD                    0.058%           0.037%
DRC markers                            0                0
lines and branches covered             98.87%, 98.13%   99.20%, 98.44%
mutants caught, all and control        26/30, 18/20     24/30, 16/20
=====================================  ===============  ================

The power falls by 40.3 mW (37.3%), below the 86.0 mW target. The clock
network group falls by 26.4 mW with the smaller tree buffers and the gated
subtrees, and the sequential group by 13.2 mW with the clock pins that the
bank gates stop.

The tree is 0.044 ns longer than 1.0's at sign-off (2.786 against 2.742
ns, slow corner, extracted), although it read 0.066 ns shorter right after
the tree with placement wires (tree-6). The plan asks that the gated tree
not lengthen the insertion delay, so this is a miss of 44 ps, and it is
listed open. The port registers' skew rose from 0.192 to 0.257 ns and stays
under sign-off's 0.5 ns for a block with macros.

Revision B (eco-b3, signoff-11b)
--------------------------------

Revision B's unchanged ECO script, run by the same ``make signoff`` on
route-7's final database (eco-b3), added 71 cells and moved none, and B's
whole sign-off (signoff-11b, 7 cores) ends::

    FAIL  record       11 of 17 items passed, 0 s
            fail cell_area_um2: 1.4447e+06, recorded as 1.5431e+06 (within 3.09e+04)
            fail eco_cells: 71, recorded as 67 (within 1.34)
            fail excepted_endpoints: 13470, recorded as 13446 (within 0.02)
            fail power_mw: 67.657, recorded as 107.96 (within 2.16)
            fail synth_cells: 74863, recorded as 85030 (within 1.7e+03)
            fail wire_length_um: 4.7333e+06, recorded as 4.9696e+06 (within 9.94e+04)
    SIGNOFF FAIL nbfe_b (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults

Every other check passes, frozen among them (ports, logic, clock tree,
outline and pins unchanged from A's final database but for the
demodulator stream), and ``make checks-b`` passed (scan shift 12 passed,
reset 4 passed). B's budgets hold on A's new tree: the worst demodulator
output has +1.442 ns at the slow corner (1.0: +1.330 ns, demod_tlast), and
the slack check, which times every grant input against its 55% budget,
passed. Setup +0.320 ns, hold +0.037 ns, power 67.66 mW, port skew
0.257 ns, as on A. The whole ``make signoff`` took 121 minutes.

On A the worst pass-through output has +1.748 ns (1.0: +2.153 ns).

Recorded figures (record-11a)
-----------------------------

``signoff run signoff/nbfe.toml -j 7 --record --out
build/signoff/record-11a``, a whole run on route-7's database, wrote A's 14
figures into runs/signoff.csv and ends::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nbfe (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Beside the figures above, the recorded timed endpoints rose from 53,458 to
53,677 and the excepted ones from 13,446 to 13,470, with the same 14
exceptions: the 111 clock gates add their enable pins, and the gates of
banks with an asynchronous reset take the synchronized reset into their
enable, which the reset's bound covers.

Strict antenna reading
----------------------

scripts/antenna_strict.sh, the kit's antenna deck with the three
substitutions of the sign-off command's guide, reads 204.67 on 1.0's final
GDS (the memory enable of accumulator 1's SRAM, as in runs antenna-a and
antenna-b) and no marker on route-7's final GDS (runs/antenna_1_1)::

    markers 0, over 200: 0

The net was routed afresh in 1.1, so nothing needed repair on A. On
revision B's final GDS (eco-b3) the reading finds no marker either
(antenna-11b).

``signoff run signoff/nbfe_b.toml -j 7 --record --out
build/signoff/record-11b`` then recorded B's figures and ends::

    SIGNOFF OPEN nbfe_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

CI (ci-4)
---------

``make ci`` in a clean clone of commit 5509bb3 with an empty build folder
and its own HOME, at low priority beside the record run of B, passed in 15
minutes 26 seconds: the model, every unit bench, sign-off's lock, design,
bench, coverage and mutants (SIGNOFF PARTIAL, open: mutants, which counts
as listed), the flow through global placement with its checks, and the
early sign-off run (SIGNOFF PARTIAL). The apt step of .ci/run was not part
of this run.
