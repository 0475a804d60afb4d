# Eleuthera-NBFE

Eleuthera-NBFE is the NB-IoT and LTE-M uplink narrowband front end of a
small-cell receiver, one flat block `nbfe` in IHP SG13G2 at 117.5 MHz. It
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

![routed layout of release 1.1's revision A, route-8](runs/route_1_1.png)

## Targets and results

Each column header names the run and commit of its figures, and a figure
from another run names that run. Release 1.1.1's databases are 1.1's, byte
for byte. The runs, their verdicts and what the checks leave out are
described in runs/release.rst.

| Target | Specification | 1.0 A (release-4a, 209489f) | 1.0 B (release-4b, 209489f) | 1.1.1 A (release-15a, 17d85bc) | 1.1.1 B (release-15b, 17d85bc) |
|---|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), ring 25 MHz | setup +0.278 ns (func, slow, extracted); scan mode +0.755 ns | +0.278 ns; scan mode +0.755 ns | +0.424 ns; scan mode +1.862 ns | +0.424 ns; scan mode +1.862 ns |
| hold | no negative slack, fast corner too | +0.029 ns (fast), both modes | +0.029 ns | +0.053 ns (fast), both modes | +0.053 ns |
| pass-through budget | 50% (4.26 ns) each side | worst pt_out +2.153 ns | met, every output at least +1.330 ns | worst pt_out +1.548 ns | met, every output at least +1.332 ns |
| demodulator budget | A 40% (3.40 ns), B 52% (4.43 ns) | met, every output at least +2.153 ns | +1.330 ns (demod_tlast) | met, every output at least +1.548 ns | +1.332 ns (demod_tdata[56]) |
| grant input budget | A 45%, B 55% (4.68 ns) | met, every register input at least +0.278 ns | met, at least +0.278 ns | met, at least +0.424 ns | met, at least +0.424 ns |
| slew, capacitance, fanout | Liberty and SDC limits | none over (worst 0.572 ns, 288.9 fF) | none over | none over (worst capacitance 292.6 of 300 fF) | none over |
| insertion delay | 1.1 not longer than 1.0 (the plan) | 2.742 ns (core_clk, slow, mean) | 2.742 ns | 2.432 ns | 2.432 ns |
| port skew | sign-off's limit 0.5 ns | 0.192 ns (core_clk, slow) | 0.192 ns | 0.220 ns | 0.220 ns |
| sustained input | one sample pair per 3.8 cycles (263 a kcycle) | 263 | 263 | 263 | 263 |
| cells | about 32,000 planned, re-planned to 64,000 (doc/plan.rst, Size) | 80,145 logic synthesized, 100,314 placed, 1,541,946 um2 | 100,417 placed | 71,092 logic synthesized, 91,631 placed, 1,434,160 um2 | 91,750 placed, 1,435,488 um2 |
| ECO size | at most 1,000 cells added or moved | | 67 added, 0 moved | | 71 added, 0 moved |
| outline | about 3:2, die 4,410,000 to 4,499,000 um2 | 2,571.84 x 1,732.50 um (4,455,713 um2, 1.48:1) | the same | the same | the same |
| utilization | 48% at the start | 57.8% after routing, macros included | 57.8% | 46.2% at the start (place-8), 55.2% after routing | 55.2% after routing |
| static IR drop | 3% per rail | 0.058% VDD, 0.053% VSS | passed | 0.043% | 0.043% |
| power | workload at the typical corner; 1.1's target 86.0 mW | 108.0 mW (107.96) | 108.0 mW | **66.51 mW** | 66.51 mW |
| layers | signals Metal1 to Metal5, TopMetal2 free | no net above Metal5, no shape on TopMetal2 | the same | the same (clean-7) | the same (clean-7) |
| DRC | clean, no waiver | 0 (main deck, 590 rules); extra rules 0 (clean-2, drc-extra-a) | 0; extra rules 0 (clean-3b) | 0; extra rules 0 on the same database (drcx-13a) | 0; extra rules 0 (drcx-13b) |
| LVS | clean | passed | passed | passed | passed |
| RTL coverage | 90% lines and branches | 98.87%, 98.13% | the same | 99.20%, 98.87% | 99.20%, 98.87% |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | the same | 28 of 30, 16 of 20; review draw 26 of 30, 19 of 20 (mut-8s2) | 28 of 30, 16 of 20 |
| scan chains | about 1,000 flip-flops at most, ring on its own | 11 core chains of 906 or 907 and a ring chain of 195, all shift | the same | 11 core chains of 905 to 909 and a ring chain of 195, all shift (clean-7) | all 12 shift (clean-7) |

## Status

Release 1.1.1 is commit 17d85bc. It folds the second top-level bench into
tb/, so that the block has one top-level bench, and leaves the RTL,
constraints, flow, limits and databases of release 1.1 as they were. One
`make signoff` at that commit from a clean checkout beside the locked limits
(clean-7) gave SIGNOFF PASS nbfe and SIGNOFF PASS nbfe_b, with `make checks`
and `make checks-b` passing, and `signoff run --release` on that run's
databases gave SIGNOFF PASS on both revisions (release-15a, release-15b), so
release 1.1.1 is signed off at the release bar. Open are the kit's density
minimums, which are left to the chip's fill (doc/integration.rst), and
sign-off's advice that the bench runs take under 40 s together, where they
take 67 to 77 s (runs/function.rst). Release 1.1 (f18445a) passed `make signoff`
but missed the release bar on mutants, and release 1.0 (209489f) is signed
off at the release bar. Both stay buildable from their commits, and
runs/release.rst gives every release's runs.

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
| `make density-report` | the kit's density rules on both revisions' final GDS, as figures for the chip's fill (build/density) |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
