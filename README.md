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

![routed layout of release 1.2.1's revision A (eco-20's database, which flow-21 rebuilt with every recorded figure equal)](runs/route_1_2_1.png)

## Targets and results

Each column header names the run and commit of its figures, and a figure
from another run names that run. The specification column is release 1.2's
(Eleuthera-NBFE specification, Speed grade 122.88 MHz), and release 1.2.1
keeps it. Release 1.2's columns come from its release runs on the databases
of a clean `make signoff` at commit 6d2601a (clean-9), release 1.2.1's from
its release runs on flow-21 and eco-b-21. Releases 1.0 to 1.1.1 are in
runs/release.rst. The runs and what the checks leave out are described in
runs/release.rst, runs/speed_grade.rst and runs/repair_1_2_1.rst.

| Target | Specification | 1.2 A (release-16a, 6d2601a) | 1.2 B (release-16b, 6d2601a) | 1.2.1 A (release-21a, d12fa09) | 1.2.1 B (release-21b, d12fa09) |
|---|---|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns) from 1.2, 117.5 MHz (8.51 ns) before; ring 25 MHz | setup **+0.395 ns at 8.138 ns**; scan mode +1.079 ns; +0.767 ns at 8.51 ns (grade-117) | +0.395 ns; scan mode +1.079 ns | setup **+0.080 ns at 8.138 ns**; scan mode +0.841 ns (recovery from core_rst_n; scan setup +2.164 ns) | +0.080 ns; scan mode +0.841 ns |
| hold | no negative slack, fast corner too | +0.052 ns (fast), both modes | +0.052 ns | +0.040 ns (fast), both modes | +0.040 ns |
| pass-through budget | 4.26 ns each side | worst pt_out +1.551 ns, pt_in +2.223 ns | met, every output at least +1.551 ns | worst pt_in +1.676 ns, pt_out +2.009 ns | worst pt_in +1.676 ns, pt_out +2.009 ns |
| demodulator budget | A 3.404 ns, B 4.43 ns | met, every output at least +2.819 ns | +1.090 ns (demod_tvalid) | met, every output at least +3.001 ns; demod_tready +1.019 ns | +1.121 ns (demod_tdata[51]); demod_tready +0.752 ns |
| grant input budget | A 3.83 ns, B 4.681 ns | met, every grant input at least +2.502 ns | met, every grant input at least +1.651 ns | met, every grant input at least +2.538 ns | met, every grant input at least +1.686 ns |
| slew, capacitance, fanout | Liberty and SDC limits | none over (worst 0.530 of 0.595 ns, 276.8 of 300 fF, fanout 8 of 8) | none over (worst 0.530 ns, 276.8 fF) | none over (worst 0.511 of 0.595 ns, 296.7 of 300 fF, fanout 8 of 8) | none over (worst 0.511 ns, 296.7 fF) |
| clock-pin slew | sign-off's 150 ps at typical | 88.0 ps | 88.0 ps | 95.7 ps | 95.7 ps |
| insertion delay | not longer than 1.0's 2.742 ns | 2.309 ns | 2.309 ns | 2.389 ns | 2.389 ns |
| port skew | sign-off's limit 0.5 ns | 0.320 ns | 0.320 ns | 0.364 ns | 0.364 ns |
| sustained input | one sample pair per 3.8 cycles (263 a kcycle) | 263 | 263 | 263 | 263 |
| cells | about 32,000 planned, re-planned to 64,000 (doc/plan.rst, Size) | 70,919 logic synthesized, 91,300 placed, 1,432,378 um2 | 91,421 placed, 1,433,645 um2 | 72,575 logic synthesized, 94,450 placed, 1,495,367 um2 | 94,550 placed, 1,496,521 um2 |
| ECO size | at most 1,000 cells added or moved |  | 67 added, 0 moved, and 54 antenna diodes | | 67 added at the pin move, 100 with antenna diodes, 0 moved, 1 resized (eco-b-21) |
| outline | about 3:2, die 4,410,000 to 4,499,000 um2 | the same | the same | the same | the same |
| utilization | 48% at the start | 52.3% after placement (flow-18), 55.2% after routing | 55.2% after routing | 56.7% after routing (sign-off's figure, macros included) | 56.7% after routing |
| static IR drop | 3% per rail | 0.045% | 0.045% | 0.050% | 0.050% |
| power | workload at the typical corner, at most 73.0 mW at 8.138 ns | **69.70 mW** (1.1.1 scaled to 8.138 ns: 69.55 mW) | 69.71 mW | **70.28 mW** | 70.28 mW |
| layers | signals Metal1 to Metal5, TopMetal2 free | the same (clean-9, make checks) | the same (clean-9, make checks-b) | no net above Metal5, no shape on TopMetal2 (checks-21a) | the same (checks-b-21) |
| DRC | clean, no waiver | 0 (main deck, 590 rules); extra rules 0 on the same database (drcx-16a) | 0; extra rules 0 (drcx-16b) | 0 (main deck, 590 rules); extra rules not run on 1.2.1 | 0 (main deck, 590 rules) |
| LVS | clean | passed | passed | passed | passed |
| RTL coverage | 90% lines and branches | 99.21%, 98.87% | the same | 99.21%, 98.97% | the same |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| scan chains | about 1,000 flip-flops at most, ring on its own | 11 core chains of 902 to 910 and a ring chain of 195, all shift (clean-9) | all 12 shift (clean-9) | 11 core chains of 951 to 960 and a ring chain of 195, all shift (checks-21a) | all 12 shift (checks-b-21) |

## Status

Release 1.2.1 repairs three faults of release 1.2's RTL against the
interface specification: the symbol timing of a channel enabled before the
first strobe after a core reset (beat_count now holds until that strobe),
set records that waited for the demodulator stream to take their headers
(headers now wait in a queue of eight per channel), and refusals that held
the grant queue while the stream was stopped (refused headers now wait in a
queue of eight). grant_ready also falls while eight grants are held from
word 0 until their header enters the stream's output stage. Each fault has
a unit test that failed on release 1.2's RTL and passes now
(runs/repair_1_2_1.rst), every unit bench and the top-level bench pass, and
`.ci/run` passed in a clean clone of 06f03b6 in 24 minutes (ci-13).

Revision A was laid out again from the repaired RTL. Its first layout
(flow-19) missed one capacitance limit by 3.9 fF on a buffer that the
timing ECO had added and judged by wire load; the timing ECO now estimates
the nets it adds from placement and sizes their drivers for the routed
load (eco-20). `make timing-eco` rebuilt that layout from the RTL on a new
machine (flow-21, every recorded figure equal to eco-20's), and `signoff run
--release` on it gave SIGNOFF PASS nbfe, 30 passed, record compared
(release-21a, commit d12fa09): setup +0.080 ns and hold +0.040 ns at
8.138 ns, power 70.28 mW on the workload against the specification's
73.0 mW. `make checks` passed on it (checks-21a). Revision B is its ECO on
that database (eco-b-21: 100 cells added, 0 moved, 1 resized).
Revision B's release run on eco-b-21's database gave SIGNOFF PASS nbfe_b,
31 passed, record compared (release-21b, commit d12fa09), and `make
checks-b` passed (checks-b-21). The views of both revisions were written
from these databases and passed their check against the two release runs
(views-11). Release 1.2.1 is therefore signed off at the release bar on
both revisions, at commit d12fa09's design and flow; later commits change
only documents and run records. runs/release_1_2_1/ holds the verdicts and
the worst paths.

The new layout reuses release 1.2's ECO scripts (the timing ECO and
revision B's), so no ECO script or patch is left unused by it.

Release 1.2, the 122.88 MHz grade (core_clk 8.138 ns), is commit 6d2601a
and was signed off at the release bar on both revisions. Its design is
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
- the kit's extra DRC rules (about 3 hours a revision) were not run on
  1.2.1's layouts; release 1.2's passed them (drcx-16a, drcx-16b);
- the kit's density minimums (14 rules, no maximum, on release 1.2's
  layouts: density-16a, density-16b; not run on 1.2.1's), left to the
  chip's fill (doc/integration.rst);
- a stricter antenna reading than sign-off's finds the input grant_data[15]
  at a ratio of 201.49 against 200 in both revisions, within the 220 that
  the sign-off command's guide allows for that reading; it is an
  integration note (doc/integration.rst); that reading was made on release
  1.2's layouts (antenna-16a, antenna-16b) and not repeated on 1.2.1's;
- sign-off's advice that the bench runs take under 40 s together, where
  they take 179 s in release-21a and 165 s in release-20a (68 to 70 s in
  release 1.2; runs/function.rst).

Release 1.1.1 (17d85bc) is signed off at the release bar at 117.5 MHz
(clean-7, release-15a, release-15b), as is release 1.0 (209489f); release
1.1 (f18445a) passed `make signoff` but missed the release bar on mutants.
Each was signed off against the limits of its time and stays buildable from
its commit; runs/release.rst gives their runs. The figures of this README
come from the runs that its table names, at commits 6d2601a and d12fa09.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, gcc,
Python 3, KLayout and the IHP SG13G2 kit in $PDK_ROOT/ihp-sg13g2.

## Use

| Command | What it does |
|---|---|---|---|---|---|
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
