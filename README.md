# Eleuthera-NBFE

Eleuthera-NBFE is the NB-IoT and LTE-M uplink narrowband front end of a
small-cell receiver, one flat block `nbfe` in IHP SG13G2 with its core clock
at 122.88 MHz from release 1.2 (releases 1.0 to 1.1.1: 117.5 MHz). It
takes two antennas from the DFE at 30.72 Msps, mixes one NB-IoT carrier or
LTE-M narrowband to DC in each of its two extraction channels, decimates to
1.92 or 0.96 Msps and transforms every symbol with a shared 128/256-point
FFT. It tracks phase and frequency on the DMRS, combines the antennas,
accumulates repetitions in six SRAM macros and streams the combined resource
elements to the demodulator. The 129-bit wideband PUSCH bus crosses the
block through two register stages. Revision B is an ECO on revision A's
routed database that moves the demodulator stream to the south edge.

The specification is doc/plan.rst, the port and register reference
doc/interface.rst, the review table doc/design_review.rst and what chip
integration needs doc/integration.rst.

![routed layout of release 1.2's revision A (flow-18 after its timing ECO, rebuilt byte for byte by clean-9)](runs/route_1_2.png)

## Targets and results

Each column header names the run and commit of its figures, and a figure
from another run names that run. The specification column is release 1.2's
(Eleuthera-NBFE specification, Speed grade 122.88 MHz). Release 1.1.1's
figures are at 8.51 ns against the limits of its time, whose port budgets
were the same times as shares of 8.51 ns; release 1.0's are in
runs/release.rst. Release 1.2's columns come from its release runs on the
databases of a clean `make signoff` at commit 6d2601a (clean-9). The runs
and what the checks leave out are described in runs/release.rst and
runs/speed_grade.rst.

| Target | Specification | 1.1.1 A (release-15a, 17d85bc) | 1.1.1 B (release-15b, 17d85bc) | 1.2 A (release-16a, 6d2601a) | 1.2 B (release-16b, 6d2601a) |
|---|---|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns) from 1.2, 117.5 MHz (8.51 ns) before; ring 25 MHz | setup +0.424 ns at 8.51 ns (func, slow, extracted); scan mode +1.862 ns | +0.424 ns; scan mode +1.862 ns | setup **+0.395 ns at 8.138 ns**; scan mode +1.079 ns; +0.767 ns at 8.51 ns (grade-117) | +0.395 ns; scan mode +1.079 ns |
| hold | no negative slack, fast corner too | +0.053 ns (fast), both modes | +0.053 ns | +0.052 ns (fast), both modes | +0.052 ns |
| pass-through budget | 4.26 ns each side | worst pt_out +1.548 ns | met, every output at least +1.332 ns | worst pt_out +1.551 ns, pt_in +2.223 ns | met, every output at least +1.551 ns |
| demodulator budget | A 3.404 ns, B 4.43 ns | met, every output at least +1.548 ns | +1.332 ns (demod_tdata[56]) | met, every output at least +2.819 ns | +1.090 ns (demod_tvalid) |
| grant input budget | A 3.83 ns, B 4.681 ns | met, every register input at least +0.424 ns | met, at least +0.424 ns | met, every grant input at least +2.502 ns | met, every grant input at least +1.651 ns |
| slew, capacitance, fanout | Liberty and SDC limits | none over (worst capacitance 292.6 of 300 fF) | none over | none over (worst 0.530 of 0.595 ns, 276.8 of 300 fF, fanout 8 of 8) | none over (worst 0.530 ns, 276.8 fF) |
| clock-pin slew | sign-off's 150 ps at typical | 130 ps or less | the same | 88.0 ps | 88.0 ps |
| insertion delay | not longer than 1.0's 2.742 ns | 2.432 ns (core_clk, slow, mean) | 2.432 ns | 2.309 ns | 2.309 ns |
| port skew | sign-off's limit 0.5 ns | 0.220 ns (core_clk, slow) | 0.220 ns | 0.320 ns | 0.320 ns |
| sustained input | one sample pair per 3.8 cycles (263 a kcycle) | 263 | 263 | 263 | 263 |
| cells | about 32,000 planned, re-planned to 64,000 (doc/plan.rst, Size) | 71,092 logic synthesized, 91,631 placed, 1,434,160 um2 | 91,750 placed, 1,435,488 um2 | 70,919 logic synthesized, 91,300 placed, 1,432,378 um2 | 91,421 placed, 1,433,645 um2 |
| ECO size | at most 1,000 cells added or moved | | 71 added, 0 moved | | 67 added, 0 moved, and 54 antenna diodes |
| outline | about 3:2, die 4,410,000 to 4,499,000 um2 | 2,571.84 x 1,732.50 um (4,455,713 um2, 1.48:1) | the same | the same | the same |
| utilization | 48% at the start | 46.2% at the start (place-8), 55.2% after routing | 55.2% after routing | 52.3% after placement (flow-18), 55.2% after routing | 55.2% after routing |
| static IR drop | 3% per rail | 0.043% | 0.043% | 0.045% | 0.045% |
| power | workload at the typical corner, at most 73.0 mW at 8.138 ns | 66.51 mW at 8.51 ns | 66.51 mW | **69.70 mW** (1.1.1 scaled to 8.138 ns: 69.55 mW) | 69.71 mW |
| layers | signals Metal1 to Metal5, TopMetal2 free | no net above Metal5, no shape on TopMetal2 (clean-7) | the same (clean-7) | the same (clean-9, make checks) | the same (clean-9, make checks-b) |
| DRC | clean, no waiver | 0; extra rules 0 on the same database (drcx-13a) | 0; extra rules 0 (drcx-13b) | 0 (main deck, 590 rules); extra rules 0 on the same database (drcx-16a) | 0; extra rules 0 (drcx-16b) |
| LVS | clean | passed | passed | passed | passed |
| RTL coverage | 90% lines and branches | 99.20%, 98.87% | 99.20%, 98.87% | 99.21%, 98.87% | the same |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20; review draw 26 of 30, 19 of 20 (mut-8s2) | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| scan chains | about 1,000 flip-flops at most, ring on its own | 11 core chains of 905 to 909 and a ring chain of 195, all shift (clean-7) | all 12 shift (clean-7) | 11 core chains of 902 to 910 and a ring chain of 195, all shift (clean-9) | all 12 shift (clean-9) |

## Status

Release 1.2.1 is open. It repairs three faults of release 1.2's RTL against
the interface specification: the symbol timing of a channel enabled before
the first strobe after a core reset (beat_count now holds until that
strobe), set records that waited for the demodulator stream to take their
headers (headers now wait in a queue of eight per channel), and refusals
that held the grant queue while the stream was stopped (refused headers now
wait in a queue of eight). grant_ready also falls while eight grants are held
from word 0 until their header is sent. Each fault has a unit test that
failed on release 1.2's RTL and passes now (runs/repair_1_2_1.rst), every
unit bench and the top-level bench pass, and `.ci/run` passed in a clean
clone of 4ec614c (ci-12). Revision A was laid out again from the repaired RTL
(flow-19). Its release run (release-19a, commit bf166bc) passes every check
but one: one buffer output drives 303.9 fF against the 300 fF limit at the
slow corner, so 1.2.1 is not signed off. Setup is +0.069 ns and hold
+0.039 ns at 8.138 ns, power 70.28 mW. Revision B's ECO on that database
(eco-b-19, 99 cells added, 0 moved) was built but not signed off, and the
checks and views were not run on these databases. The picture of flow-19's
layout is runs/route_1_2_1.png. The table below is release 1.2's, which
stays the signed-off release.

Release 1.2, the 122.88 MHz grade (core_clk 8.138 ns), is commit 6d2601a
and is signed off at the release bar on both revisions. Its design is
1.1.1's with the locked limits at 8.138 ns and the port budgets in ns, the
accumulator's address compares made a cycle earlier (the one path family
under +0.15 ns when 1.1.1's layout was timed at 8.138 ns, run before-1), and
a timing-ECO step that buffers the clock pin of any register hung far out
on a branch of the tree. `make signoff` in a clean checkout of 6d2601a
beside the locked limits (clean-9, 3 hours 24 minutes) gave SIGNOFF PASS
nbfe (30 passed) and SIGNOFF PASS nbfe_b (31 passed), record compared, and
`make checks` and `make checks-b` passed. `signoff run --release` on that
run's databases gave SIGNOFF PASS nbfe (30 passed, release-16a) and SIGNOFF
PASS nbfe_b (31 passed, release-16b). Setup is +0.395 ns at 8.138 ns and
+0.767 ns at 8.51 ns (grade-117), so the layout also serves the 117.5 MHz
grade; power on the workload is 69.70 mW against the specification's
73.0 mW. The kit's extra DRC rules pass on both layouts (drcx-16a,
drcx-16b), the views pass their check (views-9), and `.ci/run` passed in a
clean clone of 8ab61d0 in 11 minutes (ci-11). runs/release.rst gives the
release's runs and worst paths, and runs/speed_grade.rst how it was built.

Open:
- release 1.2.1: one capacitance over its limit on revision A (release-19a),
  then revision B's sign-off, make checks, checks-b and the views;
- the kit's density minimums (14 rules, no maximum), left to the chip's
  fill (doc/integration.rst);
- a stricter antenna reading than sign-off's finds the input grant_data[15]
  at a ratio of 201.49 against 200 in both revisions, within the 220 that
  the sign-off command's guide allows for that reading; it is an
  integration note (doc/integration.rst) and is not repaired in 1.2;
- sign-off's advice that the bench runs take under 40 s together, where
  they take 68 to 70 s (runs/function.rst).

Release 1.1.1 (17d85bc) is signed off at the release bar at 117.5 MHz
(clean-7, release-15a, release-15b), as is release 1.0 (209489f); release
1.1 (f18445a) passed `make signoff` but missed the release bar on mutants.
Each was signed off against the limits of its time and stays buildable from
its commit; runs/release.rst gives their runs. The figures of this README
come from the runs that its table names, at commits 17d85bc and 6d2601a.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, gcc,
Python 3, KLayout and the IHP SG13G2 kit in $PDK_ROOT/ihp-sg13g2.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model, unit benches, the bench's planted faults, sign-off's lock, design, bench, coverage and mutants, and beside them the flow through global placement with its checks and `signoff run --early` (log printed at the end) |
| `make unit` | unit benches against the C model |
| `make bench` | the top-level bench (tb/) through sign-off |
| `make bench-faults` | the top-level bench with each of its expectations made wrong in turn (tests/bench_faults); every such run must fail |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, each redone when the content of its inputs changes, at its own pinned thread count |
| `make timing-eco` | the last timing and electrical repairs on the final database, routed incrementally (build/flow/results/nbfe/eco) |
| `make signoff` | the flow to GDS and the timing ECO, revision A's whole sign-off and `make checks` with B's ECO beside them (build/eco-b.log), then B's whole sign-off and `make checks-b`; each sign-off on 7 cores (SIGNOFF_CORES) with the kit's main DRC rules, as at a release |
| `make drc-extra` | sign-off's drc with the kit's extra rules (latch-up and the maximal rule set) on each revision's final GDS in turn, about 3 hours each (build/signoff/drc-extra-a, drc-extra-b) |
| `make checks`, `make checks-b` | the project's own checks on each revision's layout: floorplan and scan targets, scan shift, four-state reset, TopMetal2 |
| `make eco-b`, `make signoff-b` | revision B as an ECO on A's signed-off database, and its sign-off and own checks |
| `make views` | hand-off views in build/views/a and build/views/b: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, then the view check |
| `make grt-report`, `make place-report`, `make route-report` | timing, detours, density and the layout picture |
| `make tree-report` | the clock tree right after it is built: insertion delay, port-register latency and skew, each gate's lead over its registers, and the gating checks (build/flow/reports/tree.txt) |
| `make power-report` | the workload's power from revision A's sign-off folder, by group, clock network part, unit and cell type (build/power/summary.txt) |
| `make timing-117` | sign-off's timing checks on revision A's final database with core_clk at 8.51 ns, the 117.5 MHz grade, from copies of the constraints, limits and design.json made in build/grade-117 |
| `make density-report` | the kit's density rules on both revisions' final GDS, as figures for the chip's fill (build/density) |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
