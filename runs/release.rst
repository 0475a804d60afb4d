Releases
========

Release 1.0 of nbfe is commit 209489f, release 1.1, power recovery, is
commit f18445a, release 1.1.1, one top-level bench, is commit 17d85bc, and
release 1.2, the 122.88 MHz speed grade, is commit 6d2601a.
At each of them ``make signoff``, from a clean checkout with an empty build
folder, rebuilds revision A to GDS with its timing ECO and revision B on A's
final database, then runs both revisions' whole sign-off and the project's
own checks. A's final database is written to
build/flow/results/nbfe/eco/6_final and B's to build/eco_b/results/6_final.
The release runs are ``signoff run signoff/nbfe.toml --release`` and the
same for signoff/nbfe_b.toml on the databases of such a build or on equal
ones.

``make signoff`` applies the rule set of a release run (``decks.extra_rules
= false``). The kit's extra DRC rules take about 3 hours per revision and
run in ``make drc-extra``. The project's own checks are the floorplan check
(revision B in its own mode), the scan shift through all 12 chains, the
four-state reset check and TopMetal2 (``make checks``, ``make checks-b``),
and they pass on both layouts of each release. The hand-off views of both
revisions are built from the signed-off databases and pass the view check
(runs/views.rst).

The layout picture of release 1.2's revision A is runs/route_1_2.png
(flow-18), that of release 1.1's revision A is runs/route_1_1.png
(route-8), and that of release 1.0's is runs/route.png (route-5e).

Releases 1.0 to 1.1.1 are the 117.5 MHz speed grade (core_clk 8.51 ns). Each
was signed off against the limits of its time, whose port budgets were
shares of 8.51 ns, and each stays buildable from its commit with those
limits. Release 1.2 is the 122.88 MHz grade (core_clk 8.138 ns), with the
port budgets kept at their 117.5 MHz times in ns (Eleuthera-NBFE
specification, Speed grade 122.88 MHz); its release runs are below and the
runs that built it are in runs/speed_grade.rst. The figures of 1.0 beside 1.1.1's, which the README
no longer shows, are in the table below.

Release 1.2
-----------

Release 1.2 is the 122.88 MHz speed grade: core_clk at 8.138 ns with the
port budgets in ns, the accumulator's forwarding compares a cycle earlier,
and a timing-ECO step that gives a register hung far out on a branch of
the tree its own clock buffer (runs/speed_grade.rst). Function, floorplan,
outline, macros, pins and clock-gating structure are 1.1.1's.

``make signoff`` at commit 6d2601a, from a clean checkout beside the locked
limits with an empty build folder (run clean-9, from 00:11), rebuilt revision
A to GDS in 1 hour 26 minutes, with its timing ECO, and revision B on A's
final database beside A's sign-off. It gave SIGNOFF PASS nbfe (30 passed)
at 02:34 and SIGNOFF PASS nbfe_b (31 passed) at 03:33, lock and record
included, and ``make checks`` and ``make checks-b`` passed: the floorplan
check, the TopMetal2 check, the scan shift through all 12 chains (11 core
chains of 902 to 910 flip-flops and a ring chain of 195) and the
four-state reset check (4 passed). ``signoff run --release`` in the same
checkout on each revision's databases from that run gave SIGNOFF PASS nbfe
(30 passed, run release-16a, 56 minutes, beside clean-9's B sign-off) and
SIGNOFF PASS nbfe_b (31 passed, run release-16b, 57 minutes). At the
release bar the bench catches 28 of 30 mutants over all modules and 16 of
20 in control logic on sign-off's draw (bars 26 and 14), with the six
survivors of 1.1.1, and covers 99.21% of lines and 98.87% of branches. The
verdict lines of the three runs are in runs/release_1_2/verdicts.txt.

Both final databases, their DEF and netlist files are byte for byte those of
flow-18 and eco-b-18 on the working build of 447855c, and
scripts/same_layout.py finds A's GDS equal. Only the records, README and
the Makefile's timing-117 target differ between 447855c and 6d2601a, so
the runs made on the working build stand for the release's databases:

- ``make drc-extra-a SIGNOFF_CORES=3`` and ``make drc-extra-b
  SIGNOFF_CORES=3``, side by side in the main checkout from 00:16 (runs
  drcx-16a and drcx-16b): 862 KLayout rules on each final GDS, no marker
  (``PASS drc 3 of 3 items passed``, 8,986 s and 9,155 s).
- ``make density-report`` (density-16a, density-16b): the same 14 minimum
  rules as 1.1 fail and no maximum, left to the chip's fill
  (runs/layout_probes.rst, doc/integration.rst).
- The stricter antenna reading (antenna-16a, antenna-16b): one net of each
  revision, the input grant_data[15], at a cumulative ratio of 201.49
  against 200 (runs/layout_probes.rst).
- grade-117 (the 117.5 MHz grade: every timing check passes at 8.51 ns,
  +0.767 ns) and power-4 (power by group and unit beside 1.1.1's).

``make views`` built both revisions' views from clean-9's databases and
the view check passed on each against clean-9's reports (views-9,
runs/views.rst). ``.ci/run`` passed in a clean clone of 8ab61d0, which adds
only records and documents to 6d2601a, with an empty HOME in 11 minutes 8
seconds (ci-11): the model, every unit bench, ``make bench-faults`` (164
runs, 0 not as expected), sign-off's lock, design, bench, coverage and
mutants, and the flow through global placement with ``signoff run --early``.

1.2 verdicts
~~~~~~~~~~~~

===========  =======  ========  ==================  ==============================================
Run          Commit   Revision  Database            Verdict
===========  =======  ========  ==================  ==============================================
clean-9      6d2601a  A         flow-18, rebuilt    SIGNOFF PASS nbfe, 30 passed
clean-9      6d2601a  B         eco-b-18, rebuilt   SIGNOFF PASS nbfe_b, 31 passed
release-16a  6d2601a  A         clean-9's           SIGNOFF PASS nbfe, 30 passed
release-16b  6d2601a  B         clean-9's           SIGNOFF PASS nbfe_b, 31 passed
drcx-16a     6d2601a  A         flow-18, equal      drc passed, 862 rules, no marker
drcx-16b     6d2601a  B         eco-b-18, equal     drc passed, 862 rules, no marker
===========  =======  ========  ==================  ==============================================

In every run the checks frozen, rebuilt, levels and faults are not
applicable to A, and rebuilt, levels and faults to B. The twelve bench runs
take 68 s of simulation together in release-16a and 70 s in
release-16b, against sign-off's advice of 40 s (runs/function.rst).

1.2 figures
~~~~~~~~~~~

Setup is at the slow corner in the functional mode, hold at the fast
corner, both from release-16a and release-16b; they equal record-18a's and
record-18b's, which the record check compared.

======================================  ===============  ===============
Figure                                  A, release-16a   B, release-16b
======================================  ===============  ===============
setup slack, func, slow                 +0.395 ns        +0.395 ns
scan-mode setup slack (reset recovery)  +1.079 ns        +1.079 ns
hold slack, fast                        +0.052 ns        +0.052 ns
insertion delay, core_clk, slow, mean   2.309 ns         2.309 ns
port skew, core_clk, slow               0.320 ns         0.320 ns
clock-pin slew, typical                 88.0 ps          88.0 ps
workload power, typical                 69.703 mW        69.705 mW
mutants, all and control                28/30, 16/20     28/30, 16/20
coverage, lines and branches            99.21%, 98.87%   99.21%, 98.87%
======================================  ===============  ===============

Worst paths
~~~~~~~~~~~

runs/release_1_2/worst_paths.rst is written by scripts/worst_paths.py from
release-16a's and release-16b's reports. It lists the same paths with the same
slacks as record-18a's and record-18b's (runs/record_18/worst_paths.rst),
as the databases are the same, and B's paths equal A's but for hold within
1 ps.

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

The accumulator's forwarding compare, the worst family when 1.1.1's layout
was timed at 8.138 ns (before-1), is not among them. Each of the three
worst setup paths launches from a register behind a clock gate, or from the
SRAM's output register, whose clock comes early, into an ungated bank, and
loses about 0.7 ns to that skew. If margin were wanted, the next steps would
be useful skew on the capture banks' leaf nets after the tree (insert_buffer
-load_pins, ahead of repair), or a register stage of their own for the
NCO-to-mixer and sequencer-to-butterfly paths, at the cost of hold margin
or a cycle of latency; neither is needed at +0.395 ns. The hold paths have
at most two stages between flops whose capture clock comes late, and hold
buffers on those pins would add margin from their setup slack.

Open at 1.2
~~~~~~~~~~~

- Density is outside sign-off's DRC and the block carries no fill. The
  kit's density rules fail the same 14 minimum rules as 1.1 (density-16a,
  density-16b), and fill is left to chip integration (doc/integration.rst).
- The stricter antenna reading finds grant_data[15] at 201.49 against 200
  in both revisions (antenna-16a, antenna-16b), within the 220 that the
  sign-off command's guide allows for that reading; sign-off's antenna check
  passes it. It is listed in doc/integration.rst and not repaired in 1.2.
- Sign-off advises that the bench runs take under 40 s together; they take
  68 s, as in 1.1.1 (runs/function.rst).

Release 1.1.1
-------------

Release 1.1.1 folds the second top-level bench into tb/, so that the design
has one top-level bench and the release bar counts all of its checks
(runs/function.rst). The RTL, constraints, flow, limits and both
revisions' databases are 1.1's.

``make signoff`` at commit 17d85bc, from a clean checkout beside the locked
limits with an empty build folder (run clean-7, 3 hours 39 minutes), gave SIGNOFF
PASS nbfe (30 passed) and SIGNOFF PASS nbfe_b (31 passed), lock included,
and ``make checks`` and ``make checks-b`` passed. ``signoff run --release``
on each revision's database from that run gave SIGNOFF PASS nbfe (30
passed, run release-15a) and SIGNOFF PASS nbfe_b (31 passed, run
release-15b). At the release bar the bench catches 28 of 30 mutants over
all modules and 16 of 20 in control logic on sign-off's draw (bars 26 and
14), and covers 99.20% of lines and 98.87% of branches. The review draw
(``--seed 2``, run mut-8s2) gives 26 of 30 and 19 of 20.

Both final databases (odb) are byte for byte route-8's and eco-b4's, and so
are their DEF and netlist files. The GDS files are not: they differ only in
the creation and modification dates that the library's and each structure's
header records carry, which scripts/same_layout.py skips, and the SPEF files
differ only in their date line. ``make views`` built both revisions' views from clean-7's databases
and the view check passed on each (run views-7, runs/views.rst), and ``make
ci`` passed in a clean clone of 17d85bc in 16 minutes beside clean-7's flow
(ci-9).

1.1.1 verdicts
~~~~~~~~~~~~~~

===========  =======  ========  ==================  ==============================================
Run          Commit   Revision  Database            Verdict
===========  =======  ========  ==================  ==============================================
clean-7      17d85bc  A         route-8, rebuilt    SIGNOFF PASS nbfe, 30 passed
clean-7      17d85bc  B         eco-b4, rebuilt     SIGNOFF PASS nbfe_b, 31 passed
release-15a  17d85bc  A         clean-7's           SIGNOFF PASS nbfe, 30 passed
release-15b  17d85bc  B         clean-7's           SIGNOFF PASS nbfe_b, 31 passed
===========  =======  ========  ==================  ==============================================

In every run the checks frozen, rebuilt, levels and faults are not
applicable to A, and rebuilt, levels and faults to B. The first attempt at
release-15b ran beside clean-7's B sign-off and release-15a and was stopped
after 10 minutes, when the machine's free memory fell to 3 GB, and run
again once clean-7's layout checks had ended. The twelve bench runs take 72
s of simulation together in release-15a and 67 s in release-15b, against sign-off's advice of 40 s
(runs/function.rst).

Worst paths
~~~~~~~~~~~

The worst paths of both revisions are read from release-15a's and
release-15b's timing reports by scripts/worst_paths.py, whose output is
runs/worst_paths.rst, with the full tables and report excerpts. Revision B
gives the same paths with the same slacks as A, because its ECO touches
only the demodulator outputs. Setup is at the slow corner in the
functional mode, hold at the fast corner.

=========  =========================================================  ========  =========================  ===========================
Kind       Start to end                                               Slack ns  Units                      Limited by
=========  =========================================================  ========  =========================  ===========================
setup 1    accumulator 0, stage_addr[26] to buffer_data[62]           +0.424    accumulator 0              logic depth, 41 stages
setup 2    accumulator 0, stage_addr[26] to buffer_data[60]           +0.452    accumulator 0              logic depth, 39 stages
setup 3    accumulator 1, stage_addr[19] to buffer_data[31]           +0.477    accumulator 1              logic depth, 46 stages
setup 4    accumulator 0, stage_addr[26] to buffer_data[126]          +0.487    accumulator 0              logic depth, 40 stages
setup 5    accumulator 0, stage_addr[26] to buffer_data[31]           +0.496    accumulator 0              logic depth, 45 stages
scan mode  core_rst_n to channel 1 decimator comb_delay[18]           +1.862    reset input, channel 1     wire, 14 buffers in 6.34 ns
hold 1     grant_valid to the grant register pin_valid                +0.053    grant control              clock skew, 0.076 ns
hold 2     accumulator 0 buffer_data[59] to RAM write_data_q[59]      +0.061    accumulator 0              clock skew, 0.270 ns
hold 3     grant_data[29] to the grant register pin_data[29]          +0.061    grant control              clock skew, 0.075 ns
hold 4     channel 1 NCO cosine_due to channel 0 comb_delay[245]      +0.061    channel 1, channel 0       clock skew, 0.229 ns
hold 5     channel 0 FIR out_data[17] to capture port 1 wr_data_q[6]  +0.067    channel 0, capture port 1  clock skew, 0.121 ns
=========  =========================================================  ========  =========================  ===========================

The worst setup path, from release-15a's timing/func/slow_1p08V_125C/setup.rpt::

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0484    0.0024    2.4882 ^ g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         8   99.0645    0.2786    0.5927    3.0809 v g_accumulator[0].u_accumulator/stage_addr[26]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    3.1047    0.0890    0.1427    3.2236 ^ g_accumulator[0].u_accumulator/_1661_/Y (sg13g2_nand2b_1)
        [39 rows left out]
         1    3.3113    0.0568    0.0903    9.7602 v g_accumulator[0].u_accumulator/_2550_/Y (sg13g2_nand2_2)
                        0.0568    0.0002    9.7605 v g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.7605   data arrival time
                        0.0430    0.0012   10.7912 ^ g_accumulator[0].u_accumulator/buffer_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.5312   clock uncertainty
                                  0.0000   10.5312   clock reconvergence pessimism
                                 -0.3468   10.1845   library setup time
                                           10.1845   data required time
                                            0.4240   slack (MET)

In scan mode the worst setup check is the recovery of the core reset into
channel 1's decimator against its 8.51 ns bound, and the worst hold path is
the functional mode's, grant_valid into the grant register.

Clock skew in the hold rows is how much later the capture clock arrives
than the launch clock (or the input delay's reference). If margin were
needed, the accumulator paths would be shortened first. Each runs from the
stage-3 address through the four forwarding compares, the forwarding select
and the 32-bit add into the write buffer, with most cells at drive 1. The
compares can be made a cycle earlier against the entries that the buffer
will hold, which takes them off the path without changing the unit's
latency, and upsizing along the add would come next. The scan-mode reset
recovery is the buffered fanout of core_rst_n across the block. It is a
test-mode check with 1.86 ns to spare, and a stronger buffer tree from the
pin would shorten it if that were ever needed. The hold paths have one
stage or none between flops whose capture clock comes late, and hold
buffers on those pins would add margin from setup slack that the same
endpoints have in plenty (at least 3.510 ns in A and 2.659 ns in B at the
slow corner).

Open at 1.1.1
~~~~~~~~~~~~~

- Density is outside sign-off's DRC and the block carries no fill, as in
  1.0 and 1.1. The databases are 1.1's, so the kit's density rules fail the
  14 minimum rules of density-14a and density-14b, and fill is left to chip
  integration (doc/integration.rst).
- Sign-off advises that the bench runs take under 40 s together, because
  gatesim and mutants repeat them. They take 67 to 77 s in clean-7 and the
  release runs, against 54 s for 1.0's bench alone, and gatesim and mutants
  take about an hour each in a whole run. Meeting the figure needs shorter
  scenarios, which this release does not make (runs/function.rst).

Release 1.1
-----------

``make signoff`` at commit f18445a, from a clean checkout beside the locked
limits with an empty build folder (run clean-6, 2 hours 51 minutes), gave
SIGNOFF PASS nbfe (30 passed) and SIGNOFF PASS nbfe_b (31 passed), lock
included, and ``make checks`` and ``make checks-b`` passed. Its databases
are byte for byte those of clean-5 at bf13394, the first clean run of 1.1,
whose clone did not sit beside the lock.

The release bar is not met. ``signoff run --release`` in clean-6's checkout
fails mutants on both revisions and passes every other check, lock included
(release-14a, release-14b), as it did at bf13394 (release-13a, release-13b).
At a release only the design's own bench counts, and release 1.0's locked
top-level bench catches 24 of the 30 mutants drawn from 1.1's RTL (bar 26).
With the second top-level bench in tests/top, which sign-off counts outside
a release, 28 of 30 are caught. The runs are recorded in
runs/signoff_1_1.rst and runs/function.rst.

1.1 verdicts
~~~~~~~~~~~~

===========  =======  ========  ===========================  ================================================
Run          Commit   Revision  Database                     Verdict
===========  =======  ========  ===========================  ================================================
clean-6      f18445a  A         route-8, rebuilt             SIGNOFF PASS nbfe, 30 passed
clean-6      f18445a  B         eco-b4, rebuilt              SIGNOFF PASS nbfe_b, 31 passed
clean-5      bf13394  A         route-8, rebuilt             SIGNOFF PASS nbfe, 29 passed
clean-5      bf13394  B         eco-b4, rebuilt              SIGNOFF PASS nbfe_b, 30 passed
release-14a  f18445a  A         route-8, clean-6's           SIGNOFF FAIL nbfe, 29 passed, failed: mutants
release-14b  f18445a  B         eco-b4, clean-6's            SIGNOFF FAIL nbfe_b, 30 passed, failed: mutants
release-13a  bf13394  A         route-8, equal to clean-5's  SIGNOFF FAIL nbfe, 29 passed, failed: mutants
release-13b  bf13394  B         eco-b4, equal to clean-5's   SIGNOFF FAIL nbfe_b, 30 passed, failed: mutants
drcx-13a     7fbd1c0  A         route-8                      drc passed, 862 rules, no marker
drcx-13b     7fbd1c0  B         eco-b4                       drc passed, 862 rules, no marker
===========  =======  ========  ===========================  ================================================

The clean runs are ``signoff run signoff/nbfe.toml`` and ``signoff run
signoff/nbfe_b.toml`` within ``make signoff``. clean-6 sat beside the lock.
clean-5's clone did not, so lock was not applicable in its runs. In every
whole run the checks frozen, rebuilt, levels and faults are not applicable
to A, and rebuilt, levels and faults to B. The release runs add
``--release``. drcx-13a and drcx-13b are ``make drc-extra-a`` and ``make
drc-extra-b``, sign-off's drc alone, so their verdict is SIGNOFF PARTIAL.
The databases of clean-5 and clean-6 equal route-8's and eco-b4's (DEF and
netlist byte for byte, GDS by scripts/same_layout.py), on which the release
runs at bf13394 and the extra-rule runs were made.

What 1.1 changes
~~~~~~~~~~~~~~~~

The figures below come from clean-6 at f18445a and equal clean-5's and
route-8's.

- The RTL gates the enabled register banks behind 106 new clock gates, and
  the flow builds the clock tree from sg13g2_buf_8 with buffers every 300
  um, leaf clusters within 60 um and no clock driver over eight loads.
  Both rest on run power-1 (runs/power.rst), in which the clock network
  took 78.1 mW of 1.0's 107.96 mW.
- Sign-off's power figure on the workload at the typical corner is 66.51
  mW against 1.0's 107.96 mW (38.4% lower, target 86.0 mW). The clock
  network group takes 18.44 mW (1.0: 45.81), sequential 29.89 mW (43.09),
  combinational 17.37 mW (18.26) and the SRAMs 0.80 mW (run power-3).
- Setup slack is +0.424 ns and hold +0.053 ns. The insertion delay is
  2.432 ns, 0.310 ns shorter than 1.0's 2.742 ns, and port skew 0.220 ns
  (1.0: 0.192, limit 0.5). The gating checks have at least +1.215 ns at
  sign-off extraction (runs/clock_tree.rst).
- Revision B, built by its unchanged ECO script on A's final database,
  adds 71 cells and moves none, and its worst demodulator output has
  +1.332 ns against its 52% budget (1.0: +1.330 ns).
- The kit's extra DRC rules pass on both revisions' layouts (drcx-13a and
  drcx-13b, ``make drc-extra``, 862 rules, no marker), and the stricter
  antenna reading finds no marker on either (antenna-12a, antenna-12b).
- ``make views`` built both revisions' views from clean-5's databases, and
  the view check passed on each (views-6, runs/views.rst).
- ``make ci`` passed in a clean clone of 8ff99ca in 13 minutes beside
  clean-6's flow (ci-7), with its layout and function parts side by side,
  and in 14 minutes at 8409046 with the second bench's eight runs (ci-8).

Second top-level bench
~~~~~~~~~~~~~~~~~~~~~~

The second top-level bench has eight runs (runs/function.rst). A review draw
with another seed (``--seed 2``, mut-5s2) first caught 22 of 30. The runs
added for its survivors raise that draw to 26 of 30 and 19 of 20 (mut-6s2,
and mut-7s2 once the bench's seed took effect), while sign-off's own draw
stays at 28 of 30 and 16 of 20 (mut-6, mut-7). Every run passes with seeds 1
to 4. ``make bench-faults`` plants 69 faults in those runs, and each is
caught.

These runs came after the release commit. They change only tests/top and the
second bench's run list in signoff/nbfe_design.toml, and sign-off's function
checks pass on them (mut-7), but no whole ``make signoff`` has run at a
later commit.

Open at 1.1
~~~~~~~~~~~

- The release bar for mutants. The locked bench cannot take the runs that
  catch the new draw, and the second bench does not count at a release.
  Two survivors of sign-off's draw stay even with both benches:
  accumulator 0's write-buffer entry 1, which the combiner's request rate
  never fills from the ports, and one clock gate's test enable, seen only
  in scan shift. The review draw's four survivors over all modules are
  listed with their reasons in runs/function.rst.
- Density is outside sign-off's DRC, and the block carries no fill, as in
  1.0. The kit's density rules on 1.1's layouts (density-14a, density-14b,
  runs/layout_probes.rst) fail 14 minimum rules and no maximum: the 13 of
  1.0, and AFil.g2, where one 800 um window holds 24.77% Activ against
  25%. Fill is left to chip integration (doc/integration.rst).

Release 1.0
-----------

Release 1.0's figures
~~~~~~~~~~~~~~~~~~~~~

Release 1.0's targets and results at 8.51 ns, as the README gave them beside
release 1.1.1's (release-4a and release-4b, commit 209489f). The
specification column is 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Target
     - Specification
     - 1.0 A (release-4a, 209489f)
     - 1.0 B (release-4b, 209489f)
   * - core clock
     - 117.5 MHz (8.51 ns), ring 25 MHz
     - setup +0.278 ns (func, slow, extracted); scan mode +0.755 ns
     - +0.278 ns; scan mode +0.755 ns
   * - hold
     - no negative slack, fast corner too
     - +0.029 ns (fast), both modes
     - +0.029 ns
   * - pass-through budget
     - 50% (4.26 ns) each side
     - worst pt_out +2.153 ns
     - met, every output at least +1.330 ns
   * - demodulator budget
     - A 40% (3.40 ns), B 52% (4.43 ns)
     - met, every output at least +2.153 ns
     - +1.330 ns (demod_tlast)
   * - grant input budget
     - A 45%, B 55% (4.68 ns)
     - met, every register input at least +0.278 ns
     - met, at least +0.278 ns
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - none over (worst 0.572 ns, 288.9 fF)
     - none over
   * - insertion delay
     - 1.1 not longer than 1.0 (the plan)
     - 2.742 ns (core_clk, slow, mean)
     - 2.742 ns
   * - port skew
     - sign-off's limit 0.5 ns
     - 0.192 ns (core_clk, slow)
     - 0.192 ns
   * - sustained input
     - one sample pair per 3.8 cycles (263 a kcycle)
     - 263
     - 263
   * - cells
     - about 32,000 planned, re-planned to 64,000 (doc/plan.rst, Size)
     - 80,145 logic synthesized, 100,314 placed, 1,541,946 um2
     - 100,417 placed
   * - ECO size
     - at most 1,000 cells added or moved
     - | 67 added, 0 moved
     - | 71 added, 0 moved
   * - outline
     - about 3:2, die 4,410,000 to 4,499,000 um2
     - 2,571.84 x 1,732.50 um (4,455,713 um2, 1.48:1)
     - the same
   * - utilization
     - 48% at the start
     - 57.8% after routing, macros included
     - 57.8%
   * - static IR drop
     - 3% per rail
     - 0.058% VDD, 0.053% VSS
     - passed
   * - power
     - workload at the typical corner; 1.1's target 86.0 mW
     - 108.0 mW (107.96)
     - 108.0 mW
   * - layers
     - signals Metal1 to Metal5, TopMetal2 free
     - no net above Metal5, no shape on TopMetal2
     - the same
   * - DRC
     - clean, no waiver
     - 0 (main deck, 590 rules); extra rules 0 (clean-2, drc-extra-a)
     - 0; extra rules 0 (clean-3b)
   * - LVS
     - clean
     - passed
     - passed
   * - RTL coverage
     - 90% lines and branches
     - 98.87%, 98.13%
     - the same
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 26 of 30, 18 of 20
     - the same
   * - scan chains
     - about 1,000 flip-flops at most, ring on its own
     - 11 core chains of 906 or 907 and a ring chain of 195, all shift
     - the same


``make signoff`` at commit 209489f, from a clean checkout with an empty
build folder (run clean-4, 2 hours 34 minutes), gave SIGNOFF PASS nbfe (30
passed) and SIGNOFF PASS nbfe_b (31 passed), and ``make checks`` and ``make
checks-b`` passed. The release runs on clean-4's databases (release-4a,
release-4b) say the same, and ``make views`` then built both revisions'
views from those databases, which passed the view check (views-4). The
commits after 209489f up to a5fb970 change only documents and run records,
and 1.1's RTL starts at 2946b59. Release 1.0 stays signed off on both
revisions and stays buildable from its commit.

1.0 verdicts
~~~~~~~~~~~~

==========  =======  ========  ===================================  ==============================
Run         Commit   Revision  Database                             Verdict
==========  =======  ========  ===================================  ==============================
clean-4     209489f  A         route-5e, rebuilt                    SIGNOFF PASS nbfe, 30 passed
clean-4     209489f  B         eco-b2, rebuilt on A's database      SIGNOFF PASS nbfe_b, 31 passed
release-4a  209489f  A         route-5e, clean-4's                  SIGNOFF PASS nbfe, 30 passed
release-4b  209489f  B         eco-b2, clean-4's                    SIGNOFF PASS nbfe_b, 31 passed
clean-2     5877ed4  A         route-5e, the kit's extra DRC rules  SIGNOFF PASS nbfe, 30 passed
clean-3b    deb6136  B         eco-b2, the kit's extra DRC rules    SIGNOFF PASS nbfe_b, 31 passed
==========  =======  ========  ===================================  ==============================

clean-4's runs are the whole sign-offs within ``make signoff``, and the
release runs add ``--release``. clean-2 and clean-3b are whole runs of
``signoff run signoff/nbfe.toml`` and ``signoff/nbfe_b.toml`` with the kit's
extra rules. The checks not applicable are the same as in 1.1. The databases
of clean-4 equal those of the other runs in the table (DEF and netlist byte
for byte, GDS by scripts/same_layout.py).

The figures of 1.0 in README.md's target table come from release-4a and
release-4b. Every figure in their reports but the simulation time equals
that of the release runs release-a and release-b at commit deb6136, and
clean-4 gave the same setup, hold, power, port skew, IR drop and ECO
figures. The runs are recorded in runs/corner.rst (A), runs/revision_b.rst
(B) and the sections below, which also hold the earlier runs from clean
checkouts (clean-1 to clean-3b).

Open at 1.0
~~~~~~~~~~~

- The kit's extra DRC rules (latch-up and the maximal rule set) are
  outside ``make signoff``, which applies a release run's rule set so that
  both revisions' verdicts come in one run of under 3 hours. They passed
  on A's database at 209489f (drc-extra-a) and on B's identical database
  at deb6136 (clean-3b). ``make drc-extra-b`` has not been run at 209489f.
- Density is not part of sign-off's DRC. The kit's density rules on both
  final layouts (runs density-a and density-b, runs/layout_probes.rst)
  fail 13 minimum rules, global and in 800 um windows (Metal2 13.91%
  against 35%, for one), and no maximum rule. The block carries no fill,
  so fill and the density check are left to chip integration
  (doc/integration.rst).
- A stricter copy of the kit's antenna deck, from the sign-off command's
  guide, reads a cumulative ratio of 204.7 (limit 200, up to 220 allowed
  by the guide for that reading) on one net, the memory enable of
  accumulator 1's SRAM, in both revisions (runs antenna-a and antenna-b).
  The kit's own antenna deck (antkit-a) and sign-off's antenna check pass
  it. It is not repaired, because a diode there would change the
  signed-off databases.

Rebuilt from committed files (clean-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow stage now runs at the thread count that built route-5e (six for
synthesis to placement, eight for the clock tree to the final report, six
for the ECOs), whatever NUM_CORES says, because a stage repeats exactly only
at a fixed count. A checkout of commit 30de4c2 with an empty build folder
was built with ``make eco-b``, and its databases were compared with those of
route-5 and route-5e, and then eco-b2:

=========================  ==============================================
Stage result               Against route-5e
=========================  ==============================================
1_synth.v, 1_synth.odb     byte for byte equal
2_floorplan.odb            byte for byte equal
3_3_place_gp.odb           byte for byte equal
3_place.odb                byte for byte equal
4_cts.odb                  byte for byte equal
5_1_grt.odb                differs in the file, equal as DEF (write_def)
6_final.def, 6_final.v     byte for byte equal
6_final.spef               equal but for the date line
6_final.gds                equal but for the dates (scripts/same_layout.py)
eco/6_final.def, .v        byte for byte equal
eco/6_final.spef           equal but for the date line
eco/6_final.gds            equal but for the dates
B's 6_final.def, .v        byte for byte equal to eco-b2's
B's 6_final.spef, .gds     equal to eco-b2's but for the dates
=========================  ==============================================

That build (run clean-1) took 2 hours 17 minutes at a lower priority beside
other runs. Every database that signoff-a and signoff-b judged was therefore
rebuilt unchanged from committed files.

scripts/same_layout.py hashes every GDS record with the dates of the
library and of each structure left out. It reported DIFFER on revision A's
and B's GDS, and on a copy of route-5's GDS with one coordinate changed by
one unit, and stopped with an error on a copy cut short.

make signoff (clean-2)
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started in a second clean checkout of commit 5877ed4
with an empty build folder. The flow to GDS and the timing ECO took 1 hour
46 minutes, and revision A's whole ``signoff run signoff/nbfe.toml``
started at 20:22. Without ``--release``, sign-off's drc also runs the kit's
extra rules, which the release bar leaves out above 10,000 cells. The run
took 2 hours 41 minutes, nearly all of it in drc, and passed::

    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        39 of 39 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  lvs          11 of 11 items passed, 872 s
    PASS  drc          3 of 3 items passed, 9671 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff-a. ``make checks`` followed in the same
target and passed: the floorplan check, TopMetal2, the scan shift (12
passed, 0 failed) and the four-state reset check (4 passed, 0 failed).

Revision B's part of the target (``make eco-b``, its whole sign-off with
the extra rules and ``make checks-b``) had just started when the run was
stopped, because a second run of the extra rules (about 2 hours 40
minutes) would not have ended in the time left. The whole target therefore
takes about 7 hours. On revision B the extra rules have not been run; its
release run (signoff-b) passed without them, as the release bar allows.

Release runs at the release commit (release-a, release-b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nbfe.toml -j 4 --release`` and ``signoff run
signoff/nbfe_b.toml -j 4 --release`` ran side by side at commit deb6136 on
route-5e and eco-b2, the databases that clean-1 showed to be rebuilt
unchanged. No file that sign-off reads had changed since signoff-a and
signoff-b, and every figure equals theirs::

    PASS  drc          3 of 3 items passed, 1265 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2053 s
    figures: ... setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1541 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

They took 34 and 36 minutes. In release-b, cells_added is 67 and
cells_moved 0, as in signoff-b.

make signoff with the two sign-off runs side by side (clean-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit deb6136 ``make signoff`` ran revision B's ECO and whole sign-off
beside revision A's whole sign-off, each on 7 cores, to bring the target
from about 7 hours to about 5.5. It was started in a clean checkout with an
empty build folder at 23:18. The flow to GDS and the timing ECO took 1 hour
51 minutes; A's sign-off started at 01:09 and ``make eco-b`` beside it.
The ECO ended at about 01:46 and B's sign-off started. At 01:54, with A's
run in drc (six KLayout jobs of 2 to 5 GB each beside its own 9 GB), the
kernel ended B's run for want of memory::

    Out of memory: Killed process 16781 (python3) total-vm:15738628kB, anon-rss:11102308kB
    /bin/bash: line 4: 16781 Killed                  signoff run signoff/nbfe_b.toml -j 7

By then every check of A's run but drc had passed (29 of them, mutants the
last at 1,433 s), and its drc was on the kit's extra rules. A's run was
then stopped, because its database is the one that clean-2 had signed off
with the extra rules (see below) and a second whole run takes the machine
for 2 hours 40 minutes; B's whole sign-off was started alone on the
database that the target had built. ``make checks`` and ``make checks-b``
ran in the target and passed: both floorplan checks (B in its own mode),
TopMetal2 with no shape, the scan shift (12 passed, 0 failed) and the
four-state reset check (4 passed, 0 failed) on each revision. The target
ended with exit status 2 after 2 hours 41 minutes.

Every database of the target equals the main build's: 3_place.odb,
4_cts.odb, the ECO's 6_final.def and .v and B's 6_final.def and .v byte for
byte, and both final GDS by scripts/same_layout.py (SAME). The Makefile now
runs only the ECO beside A's sign-off, as clean-3 did without trouble, and
the two sign-off runs one after the other, so that the target takes about
7.5 hours.

B's whole sign-off on the target's database (run clean-3b), with the kit's
extra rules, started alone at 01:56 on 7 cores. Stopping the killed run's
parent had left one of its KLayout jobs (extra4) running; it was found and
ended at 03:53. At 04:50 every check of clean-3b but drc had passed
(frozen among them, with the 67 pin changes that it allows), and drc had
finished every rule set but extra4 with no item in any report. The run
ended at 05:10 after 3 hours 14 minutes and passed::

    PASS  frozen       6 of 6 items passed, 319 s
            note: pins: frozen.except allows 67 changes
    PASS  drc          3 of 3 items passed, 11616 s
            note: density was not checked
    figures: ... setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal release-b's (cells_added 67, cells_moved 0, port skew
0.192 ns, IR drop 0.058%, 107.96 mW). So the kit's extra DRC rules pass on
revision B as on A (clean-2), and each part of ``make signoff`` has passed
from a clean checkout on the same databases, though not yet in one run of
the target.

One make signoff gives both verdicts (clean-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without ``--release``, sign-off's drc runs the kit's extra rules on a
design of over 10,000 cells, and they set the length of each run: in
clean-3b the extra4 rule set ran 3 hours 5 minutes on one core and extra0
1 hour 53 minutes, while every other check had ended within 25 minutes.
Run one after the other, A's and B's whole runs therefore took about 6
hours, and side by side they do not fit in the machine's 48 GB: the KLayout
logs of clean-3b give the jobs' peak memory as 5.6 GB (extra0), 3.9 GB
(front), 3.6 GB (extra5), 3.3 GB (extra4) and 1.8 to 3.2 GB for the
others, beside 9 to 11 GB for each run's own process. Commit 209489f sets
``decks.extra_rules = false`` in signoff/nbfe_design.toml, so that
``make signoff`` applies the rule set of a release run, and adds ``make
drc-extra``, which runs sign-off's drc alone with the extra rules on each
revision's final GDS from a copy of the configuration made in build/.

At that commit ``make signoff`` was started in a clean checkout with an
empty build folder at 05:40:54, beside drc-extra-a on the main build (4
cores, its processes marked to be the first that the kernel's memory killer
ends). The flow to GDS and the timing ECO ended at 07:16; A's whole sign-off
(7 cores) and ``make eco-b`` then ran side by side. A's run ended at 07:40
and passed, and ``make checks`` passed: the floorplan check, TopMetal2 with
no shape, the scan shift (12 passed, 0 failed) and the four-state reset
check (4 passed, 0 failed)::

    PASS  drc          3 of 3 items passed, 1295 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1420 s
    figures: ... power_mw=107.96 period_ns=8.51 setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

B's ECO ended at 07:50 and its whole sign-off at 08:12; ``make checks-b``
passed (floorplan in B's mode, scan shift 12 passed, reset 4 passed,
TopMetal2 with no shape)::

    PASS  frozen       6 of 6 items passed, 357 s
            note: pins: frozen.except allows 67 changes
    PASS  drc          3 of 3 items passed, 1060 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1277 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

    real    153m59.008s
    make signoff exit 0

The target took 2 hours 34 minutes. B's figures: cells_added 67,
cells_moved 0, port skew 0.192 ns, IR drop 0.058%, setup +0.278 ns, hold
+0.029 ns, the same as release-b. Every database of the target equals the
main build's: 1_synth.v, the routed 6_final.def, the ECO's 6_final.def and
.v and B's 6_final.def and .v byte for byte, and both final GDS by
scripts/same_layout.py (SAME). The extra rules had passed on these same
databases in clean-2 (A) and clean-3b (B).

Release runs at commit 209489f (release-4a, release-4b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After clean-4, ``signoff run signoff/nbfe.toml -j 4 --release --out
build/signoff/release-a`` and the same for signoff/nbfe_b.toml ran in
clean-4's checkout on the databases that the target had built, the second
started 17 minutes after the first. Both passed, with the figures of
clean-4::

    PASS  drc          3 of 3 items passed, 1504 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    real    35m31.401s

    PASS  frozen       6 of 6 items passed, 390 s
    PASS  drc          3 of 3 items passed, 1712 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults
    real    36m15.742s

In release-4b, cells_added is 67 and cells_moved 0; setup slack is +0.278
ns, hold slack +0.029 ns and port skew 0.192 ns in both.

The extra rules in a run of their own (drc-extra-a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra-a SIGNOFF_CORES=4`` ran on the main build at commit
209489f, on revision A's final GDS (the database that clean-4 rebuilt
unchanged), from 05:41 to 08:34, beside clean-4. Its drc ran the main rule
sets (front, back, wells) and the six extra ones (extra0 to extra5, with
the latch-up rules), and no report holds a marker::

    PASS  drc          3 of 3 items passed, 10353 s
            note: density was not checked
    SIGNOFF PARTIAL nbfe (not signed off): 1 passed; not run: lock, design, ...

A run with ``--only`` is no sign-off, as the verdict says; it stands beside
clean-4's whole run for the extra rules. ``make drc-extra-b`` was not run at
this commit, since it takes over 3 hours; on revision B the extra rules
passed in clean-3b's whole run, on the same database.

Views from clean-4's databases (views-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` in clean-4's checkout after the target built both
revisions' views in 7 minutes 20 seconds, and the view check passed on
each: the sources are the databases that sign-off judged with the verdict
PASS, the LEF has VDD and VSS on TopMetal1 (35 and 36 straps) and 473
signal pins on their edges, the Liberty models at the slow, typical and
fast corners have 473 ports and 717 arcs of the constrained ports, the
SPEF at each corner (A 906.8, 809.6 and 712.4 pF; B 909.2, 811.8 and 714.4
pF) and the SDC of both modes.

CI after the Makefile change (ci-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci``, the test command, passed in a clean checkout of commit e8cbaff
with an empty build folder in 15 minutes 35 seconds, run at a lower
priority beside clean-3b: the model, the unit benches, sign-off's lock,
design, bench, coverage and mutants, the flow through global placement with
its checks, and ``signoff run --early``.

CI at the release (ci-3)
~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` passed in a clean checkout of commit b49b7db, whose
configuration and scripts are those of 209489f, with an empty build folder
and an empty HOME, in 14 minutes 45 seconds, beside no other run.

What the checks leave out
-------------------------

The runs' notes give the details, and they are summed up here. DRC ran the
kit's main deck in tiles with the SRAMs as black boxes, without density and
without the kit's extra rules. A release leaves the extra rules out above
10,000 cells, ``make signoff`` sets ``decks.extra_rules = false``, and they
run in ``make drc-extra``. The static drop is computed with ideal supplies
on the TopMetal1 straps, so the chip's own drop above them adds to it. Power
comes from a workload run without cell delays, so glitch power is left out.
The equivalence and rtl checks compare with scan_en and test_mode at 0, and
the project's scan shift check simulates the shift through every chain of
the final netlist. Six mutants survive in 1.0's draw, and six in 1.1's with
both top-level benches, two over all modules and four in control logic
(runs/function.rst, mut-7).

The design has one level, so flat timing across a hierarchy does not apply.
The constraints do not limit clock-path slew, so no own slew check is
needed. The accumulator's forwarding proof (``make -C tests/unit/sets
formal``) is unbounded, k-induction over six cycles with smtbmc and z3. No
locked limit was found to misstate the requirements in the comparison of
signoff/nbfe.limits.toml and signoff/nbfe_b.limits.toml with the
requirements' Targets and Change order B.
