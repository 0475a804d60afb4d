Release 1.2.1: slot timing after a reset, dispatch behind a stopped stream
==========================================================================

Release 1.2.1 is release 1.2 with three faults of the RTL repaired against
the interface specification (Eleuthera-NBFE interface: Subframe strobe,
Grants, Demodulator stream). Each gave wrong data with status complete on
legal input. The layout of both revisions is made again from the repaired
RTL by the committed flow.

Faults and repairs
------------------

Slot timing before the first strobe. ``nbfe_dfe_rx`` reset beat_count to
30,719, so the first beat after a core reset counted as beat 0 of a subframe
although the DFE stream goes on through the reset and that beat can fall
anywhere in a subframe. A 15 kHz channel enabled before the first strobe
started its slots and decimation blocks from that count, and its capture
writer kept the symbol windows that it took at the first slot even after the
strobe moved the count. Every set of the channel then had wrong REs with
status complete. The count now holds at 30,719 from reset until the first beat
that carries the strobe (commit 5678f52), so no slot, symbol step or
decimation block starts before it.

Dispatch after a long stall. A sequencer's record stayed done until
``nbfe_demod_tx`` took its header, and set_ready needed a free record. While
the stream was stopped, a complete set and a dropped set, or two dropped
sets, held both records, the next grant waited at the queue head, and it was
dispatched after its slot's boundary once the stream moved. Its set was then
reported complete with the REs of a later slot. A done record now passes its
header at once to a header queue of eight entries per channel
(``nbfe_header_queue``), so set_ready no longer depends on the stream.

Refusals behind a stopped stream. ``nbfe_ctrl`` held a refused grant at the
queue head until its single refused header register was free, and
``nbfe_demod_tx`` frees it only between packets. A second refusal during a
stall therefore held every grant behind it. Refused headers now go to a
refused header queue of eight entries and the grant leaves at once.

The header queues are bounded by a limit on the grants that the block holds.
grant_ready also falls while 4 + 2 x NUM_CHANNELS grants (eight) are held
from word 0 until their header has been taken by the stream. A grant taken
is then never delayed by the stream, however long it stops, and the limit is
reached only while headers wait.

Tests
-----

Each new test was run on the RTL of release 1.2 (commit 5cd41eb) and on the
repaired RTL (5678f52). The top-level bench runs with core_clk at 8.138 ns.

=======================================  ================================================  ==========================
Test                                     RTL of release 1.2                                Repaired RTL
=======================================  ================================================  ==========================
timing bench, pairs of dfe_rx and        12 passed, 3,922 failed: slot_start 1 after the   3,636 passed: 1,792 writes
channel enabled before the first         enable 10,360 beats before the strobe, 603        and 14 symbols equal the
strobe after a core reset and at         writes or symbols before the strobe, 0 of 1,792   reference pair's
power-up                                 writes equal to the reference pair's
sets ``timing15_drops_2000`` and         X4 complete from slot 5, X5 from slot 6           X4 from slot 4, X5 from
``timing15_drops_9000``                                                                    slot 5
sets ``timing15_two_channels_500`` and   C (tag d4) complete from slot 4                   C from slot 3
``timing15_two_channels_6000``
ctrl ``refusal_stall``                   set behind two refused grants not taken within    9 passed
                                         200 cycles while refused_ready is low
ctrl ``header_limit``                    43 passed, 19 failed (no limit: 11 sets           52 passed
                                         dispatched, expected 8)
dfe_rx ``first_strobe``                  75,721 passed, 102,836 failed (count 0 on beat 1  127,139 passed
                                         after the reset, before the first strobe)
=======================================  ================================================  ==========================

The ctrl bench's new tests use the repaired port list (set_header_taken), so
its runs on the old RTL used a copy of the bench with that port removed.

The first test of the slot timing fault extended the top-level bench's resets
run: channels enabled before the first strobe at power-up (stream at beat
12,000) and after a core reset alone (stream going on at beat 5,000). On the
RTL of release 1.2 both resets runs failed (set 0 on channel 0 with 103 of 144
REs in the wrong quadrant and an rms error of 134.50%, 99 of 144 with seed 2),
and on the repaired RTL both passed with an rms error of 0.26%. The top-level
bench is a locked copy, and sign-off's lock check failed on the changed file
(run fn-19), so the extension was withdrawn (commit 7e6bcf5) and the fault is
tested in the unit benches.

With the repaired RTL, ``make unit`` (run unit-19 at commit 987c239) closes
with 1,931,804 checks in the channel bench, 766 in the FFT bench, 59,522 in
the combiner bench, 154 in the sets bench (17 cases), 531,564 in the ring
bench and 358,907 in the ctrl bench, none failed. The top-level bench's twelve
runs pass on the repaired RTL (run bench-r1, commit 5678f52, 88 s on a loaded
machine).

Sign-off's function checks on the repaired RTL (run fn-19, ``--only
lock,design,bench,coverage,mutants -j 8`` at commit 8cdd819, with the resets
run extended as described above) give 99.21% of
lines and 98.97% of branches, and mutants 28 of 30 over all modules and 15 of
20 in control logic, against 28 and 16 at release 1.2. The draw follows the
RTL, so its numbers moved. The survivors over all modules are 18 and 21, as
before. In control logic mutants 92 and 97 stay, 100 and 102 are release 1.2's
99 and 101 (channel 0's useful_start and channel 1's guard flag, unchanged
RTL), and 99 is new: ``older`` of channel 1's sequencer kept after a record
retires. The record that is not the older one then never passes its header,
so every later set of channel 1 is dropped behind its undrained REs. The
top-level bench grants channel 1 no two sets that use both records, and it is
locked. The sets bench catches the mutant, applied by hand to channel 1's
sequencer in a scratch copy: drop_disable, grid375_transmissions and other
cases fail with 14 failing checks (for example ``channel 1 sets on the stream
(2) (set 1: expected 0000000093050018, observed none)``).

What the tests leave out
------------------------

* The timing bench covers the 15 kHz grid, one release point (beat 5,000),
  a beat every 4 cycles and one stream seed, not the 3.75 kHz guard flag and
  block position. Its stream is zero between the early enables and the
  reference's enable, and its MIX_WORD and SYM_WORD are multiples of 2^18,
  so that the reference pair can match cycle for cycle. It does not reach the
  grant and RE path, so the fault's symptom, wrong REs reported complete, is
  shown only by the withdrawn extension of the top-level bench.

* The sets bench's slot is 58,688 cycles (seven symbols of 8,384), as in its
  earlier timing cases, not 61,440. With its transform delays the drain of X1
  and A ends before the first job of X4 and C, so the branch in which such a
  set is dropped because its first job waits for the drain is not reached in
  these cases. The hold does decide the drops of X2, X3 and B.
* The sets bench's ctrl stand-in keeps an offer queue per channel, so a grant
  for a busy channel holding grants for other channels is not modelled there.
  The full header queue and the limit of eight are checked in the ctrl bench
  only.
* ``nbfe_ctrl`` counts one header taken a cycle. That holds because
  ``nbfe_demod_tx`` never takes a refused header and a set header in the same
  cycle (hdr_ready is low whenever refused_valid is high). No assertion in the
  RTL states it.
* Sign-off's mutant 99 survives the top-level bench, which cannot be
  extended. Only the sets bench, which sign-off's mutants check does not run,
  catches it.

Layout and sign-off
-------------------

Both revisions were laid out again from the repaired RTL by the committed
flow (run flow-19, ``make timing-eco`` from an empty build folder at commit
5678f52, with the same stage thread counts as release 1.2).

=====================================  ==================================================
Stage                                  flow-19
=====================================  ==================================================
synthesis                              76,446 cells (sign-off's size check: 72,575
                                       without buffers and ties, at most 96,000)
global route                           overflow 0, setup +0.034 ns (slow, func, project's
                                       report on global-route wires; release 1.2: +0.023)
detailed route                         25,702 violations in the first pass, 0 after five,
                                       then two antenna rounds (15 and 2 nets), 0 left
timing ECO                             from -0.169 ns setup and -0.043 ns hold (its own
                                       extraction); 16 register clock pins over 0.15 ns
                                       buffered, 54 cells added, 2 moved, 4 resized
revision B's ECO (eco-b-19)            67 cells added at the pin move, 99 in all after its
                                       routing and antenna repair, 0 moved, 1 resized
=====================================  ==================================================

The flow took longer than release 1.2's on this machine: detailed routing
of A alone 80 minutes, the timing ECO 57 minutes, B's ECO 65 minutes.

record-19a (``--record`` on A with the checks whose figures are recorded,
then a second ``--only routing`` for the wire length) wrote revision A's
figures to runs/signoff.csv: setup +0.069 ns (accumulator 0, match_old to
buffer_data[27]), hold +0.039 ns (fast), power 70.279 mW, cell area
1,495,300 um2, wire 4.87 m.

release-19a (``signoff run signoff/nbfe.toml --release -j 7`` on flow-19's
database, 85 minutes) failed on one item. Every other check passes, DRC, LVS,
mutants (28 of 30, 15 of 20), coverage and the record among them
(runs/release_1_2_1/release-19a.txt)::

    FAIL  electrical   17 of 19 items passed, 1717 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout29704/X 303.9 fF (at most 300)
            fail capacitance/scan/slow_1p08V_125C: 1 pins over; worst fanout29704/X 303.9 fF (at most 300)
    SIGNOFF FAIL nbfe (not signed off): 29 passed; failed: electrical

The pin is the output of a sg13g2_buf_1 that the timing ECO's own
repair_design put in for a fanout violation (its number follows those of the
ECO's clock-pin buffers). Its net joins four capture ports' gates and three
antenna diodes over about 1.2 mm (y from 295 to 1,452 um). The ECO read
extracted parasitics for the nets of the start, but a net that it added had
no parasitics at all, and the resizer took it by wire load (EST-0027 in the
ECO's log): a few fF, so the buf_1 looked lightly loaded. Revision B's
sign-off, make checks, make checks-b and the views were not run on these
databases.

Electrical repair of the timing ECO (eco-20)
--------------------------------------------

Commit ad5726b changes the timing ECO (flow/timing_eco.tcl, eco/route_eco.tcl)
in two ways.

- After the clock-pin buffers, every net is estimated from placement and the
  extracted parasitics are read again, so that they replace the estimate on
  the nets that they annotate and every net that the repair adds or rewires
  is estimated from placement, not by wire load. (insert_buffer stops with
  EST-0104 on parasitics so mixed, so the clock-pin buffers go in first.)
- Placement estimates read short where routes are crowded. Before the
  extracted parasitics are read, the ECO takes each signal net of the start
  longer than 400 um (half perimeter) with at least 20 fF of estimated wire,
  and compares its extracted wire capacitance at the slow corner with its
  estimate. On flow-19's database, 1,776 nets: median 1.07, 99th
  percentile 2.34, largest 3.98. After repair, each driver of a net that the
  ECO added or whose pins it changed is sized up within its family until its
  pins' load plus 3.98 times the estimated wire fits the slow corner's
  Liberty limit (FLW-0946). A net whose pins are unchanged keeps its
  extracted load, which the repair has already judged.

The measurement and the limit lookup stop the ECO when they cannot run: an
empty Liberty file (FLW-0942) and a comparison on no nets (FLW-0943) were
each seen to stop it, and a net whose report lacks a capacitance line stops
it with FLW-0941. ``make timing-eco-trial`` runs the repair and
legalization alone into build/flow/results/nbfe/eco/trial; a trial on
flow-19's routed database took 2 minutes and gave the same sizing as the run.

eco-20 is ``make timing-eco`` at ad5726b on flow-19's routed database
(extraction and ECO stages redone because their scripts changed, 66 minutes
with 6 threads):

=====================================  ==================================================
Step                                   eco-20
=====================================  ==================================================
start (ECO's own extraction)           setup -0.169 ns, hold -0.043 ns, as in flow-19
clock-pin buffers                      16, as in flow-19
repair_design                          8 fanout and 3 capacitance violations, 14 buffers
                                       in 11 nets (flow-19: 13 in 11)
repair_timing                          setup 1 cell resized; hold 9 buffers
drivers still over on extraction       2 sized up, as in flow-19 (test_port_24, the
                                       register of read_data[31] of accumulator 0)
sizing for routed load                 5 drivers: fanout29704 (the 303.9 fF pin) and two
                                       other fanout buffers from buf_1 to buf_2, one to
                                       buf_4, the register driving acc_addr[0] from
                                       sdfrbpq_1 to sdfrbpq_2
cells                                  55 added with the antenna diodes, 2 moved, 4 resized
routing                                0 violations, 0 antenna violations
=====================================  ==================================================

scripts/compare_wires.py lists 54 unchanged nets whose wires the router
touched (a few vias or tenths of a um2 each, clock nets among them), as
its incremental routes have done before.

Sign-off after eco-20
---------------------

record-20a (``signoff run signoff/nbfe.toml --record`` with the checks that
give a figure, at 305320b, and a second ``--only routing`` run into a folder
of its own for the wire length) wrote revision A's figures to
runs/signoff.csv: setup +0.080 ns (accumulator 0, match_old to
buffer_data[27]), hold +0.040 ns (fast), power 70.28 mW, cell area
1,495,370 um2, wire 4.87 m. electrical passes; the worst capacitance is
296.7 fF against 300 fF, on another net (place20633/X).

release-20a (``signoff run signoff/nbfe.toml --release -j 7`` at 305320b on
eco-20's database) gave SIGNOFF PASS nbfe, 30 passed, the record compared
among them (runs/release_1_2_1/release-20a.txt): DRC (590 rules) 0, LVS
passed, static IR drop 0.050% on VDD and 0.047% on VSS, clock-pin slew
95.7 ps at typical, port skew 0.364 ns (core_clk, slow), 28 of 30 mutants
and 15 of 20 in control logic, coverage 99.21% of lines and 98.97% of
branches. The twelve bench runs took 165 s together, against sign-off's
advice of 40 s. The port slacks at the slow corner in the functional mode
are pt_out +2.009 ns (pt_out[41]), pt_in +1.676 ns, grant inputs +2.538 ns,
demodulator outputs +3.001 ns and demod_tready +1.019 ns.

checks-20a (``make checks``) passed: the floorplan check, no shape on
TopMetal2, the scan shift through all 12 chains (11 core chains of 951 to
960 flip-flops and the ring chain of 195, 10,708 scan flip-flops) and the
four-state reset check (4 passed).

eco-b-20 (``make eco-b`` on eco-20's database) added 67 cells at the pin
move and 100 in all after its routing and antenna repair, moved none and
resized one. record-20b wrote revision B's figures: setup +0.080 ns, hold
+0.040 ns, power 70.28 mW, cell area 1,496,520 um2, wire 4.90 m, electrical
passing. checks-b-20 (``make checks-b``) passed.

release-20b (``signoff run signoff/nbfe_b.toml --release -j 7``) had passed
slack, corners, placement and rtl after 29 minutes when the machine was
replaced, which ended the run and emptied the build folder; it gave no
verdict. views-10 (``make views``) ran beside it and failed at
check-views-b. Its log went with the machine. The view check reads
revision B's sign-off report (build/signoff/nbfe_b/report.json), which
release-20b had emptied at its start, the likely cause; it was not
confirmed.

Rebuild and sign-off on a new machine (flow-21)
-----------------------------------------------

The machine was replaced with an empty build folder, so ``make timing-eco``
at 06f03b6 (which adds only a document change to d12fa09's design and flow
inputs) rebuilt revision A from the RTL (flow-21, 17:40 to 21:02, the
stages at their pinned thread counts). Synthesis, floorplan and global
placement came out byte for byte those of ci-13's clean clone. Detailed
routing took 41 minutes before two antenna rounds (15 and 2 nets, as in
flow-19). The timing ECO logged what eco-20 logged: the same wire ratio
(1,776 nets, median 1.07, 99th percentile 2.34, largest 3.98), the same two
drivers sized up on extraction and five for routed load, 55 cells added,
2 moved, 4 resized, 0 routing and antenna violations, and the same 54
unchanged nets touched by the incremental route.

release-21a (``signoff run signoff/nbfe.toml --release -j 7`` on flow-21's
database, at d12fa09, 1 hour 33 minutes beside eco-b-21) gave SIGNOFF PASS
nbfe, 30 passed, with the record compared (16 of 16): every recorded figure
equals record-20a's (setup +0.079979 ns, hold +0.039628 ns, cell area
1,495,367 um2, wire 4.8746 m, power 70.28 mW, 76,446 synthesized cells).
Its rtl check proved all compare points this time (6 of 6 items), where
release-20a's rested 16 points on random cycles. Other figures: 72,575
logic cells, 94,450 placed, utilization 56.7% of the core (macros
included), clock-pin slew 95.7 ps (typical), port skew 0.364 ns (core_clk,
slow, mean port-register arrival 2.389 ns), scan-mode setup +2.164 ns and
scan recovery +0.841 ns, static IR drop 0.050% (VDD) and 0.047% (VSS),
worst capacitance 296.7 of 300 fF, worst slew 0.511 of 0.595 ns, coverage
99.21% and 98.97%, mutants 28 of 30 and 15 of 20. The twelve bench runs
took 179 s together. Excerpt: runs/release_1_2_1/release-21a.txt.

checks-21a (``make checks`` on flow-21's database) passed: floorplan check,
TopMetal2 0 shapes, scan shift through all 12 chains (10,708 scan
flip-flops, 11 core chains of 951 to 960 and the ring chain of 195), reset
check 4 passed.

eco-b-21 (``make eco-b`` on flow-21's database) added 67 cells at the pin
move and 100 in all, moved none and resized one, as eco-b-20 did.

ci-13: ``.ci/run`` in a clean clone of 06f03b6 with an empty HOME passed in
24 minutes 28 seconds (164 fault runs of the bench, 0 not as expected;
sign-off's lock, design, bench, coverage and mutants; the flow through
global placement with its checks and ``signoff run --early``).

release-21b (``signoff run signoff/nbfe_b.toml --release -j 12`` on
eco-b-21's database, at d12fa09, 61 minutes) gave SIGNOFF PASS nbfe_b, 31
passed, with the record compared (17 of 17: every recorded figure equal to
record-20b's: setup +0.079979 ns, hold +0.039628 ns, cell area 1,496,521
um2, wire 4.8957 m, power 70.281 mW) and frozen passing (67 changes of
pins, as its exceptions allow). Revision B's own budgets: demodulator
outputs +1.121 ns (demod_tdata[51]) against 4.43 ns, demod_tready
+0.752 ns, grant inputs +1.686 ns against 4.681 ns; the pass-through and
the other figures are A's within 1 ps. Excerpt:
runs/release_1_2_1/release-21b.txt.

checks-b-21 (``make checks-b``) passed: floorplan check of revision B, scan
shift through all 12 chains, reset check 4 passed, TopMetal2 0 shapes.

views-11: ``make views-a`` and ``make views-b`` wrote the views of
flow-21's and eco-b-21's databases (each corner's timing model in a process
of its own), and ``make check-views-a`` and ``make check-views-b`` passed
against release-21a's and release-21b's reports. The view check reads
each revision's sign-off report, so it ran after each release run, not
beside it as in views-10.

runs/release_1_2_1/worst_paths.rst (scripts/worst_paths.py on release-21a
and release-21b) lists the worst paths: functional setup +0.080 ns,
accumulator 0 from match_old to buffer_data[27], the next at +0.228 ns;
hold +0.040 ns inside accumulator 1; scan recovery +0.841 ns from
core_rst_n.

With release-21a and release-21b, release 1.2.1 is signed off at the
release bar on both revisions.
