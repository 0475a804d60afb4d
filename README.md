# Eleuthera-NBFE

Eleuthera-NBFE is the NB-IoT and LTE-M uplink narrowband front end of a
small-cell receiver, one flat block `nbfe` in IHP SG13G2 at 117.5 MHz. It
takes two antennas from the DFE at 30.72 Msps, mixes one NB-IoT carrier or
LTE-M narrowband to DC in each of its two extraction channels, decimates to
1.92 or 0.96 Msps, transforms every symbol with a shared 128/256-point FFT,
tracks phase and frequency on the DMRS, combines the antennas, accumulates
repetitions in six SRAM macros and streams the combined resource elements to
the demodulator. It also carries the 129-bit wideband PUSCH bus across the
block through two register stages. Revision B is an ECO on revision A's
routed database that moves the demodulator stream to the south edge.

![routed layout of revision A, route-5e](runs/route.png)

![routed layout of release 1.1's revision A, route-8](runs/route_1_1.png)

The specification is doc/plan.rst, the port and register reference
doc/interface.rst, the review table doc/design_review.rst and what chip
integration needs doc/integration.rst.

## Status

Release 1.1, power recovery, is commit f18445a. `make signoff` at that
commit, from a clean checkout beside the locked limits with an empty build
folder (run clean-6, 2 hours 51 minutes), gave **SIGNOFF PASS nbfe** (30
passed; not applicable: frozen, rebuilt, levels, faults) and **SIGNOFF
PASS nbfe_b** (31 passed; not applicable: rebuilt, levels, faults), lock
included, and `make checks` and `make checks-b` passed. Its databases are
byte for byte those of clean-5 at bf13394, the first clean run of 1.1,
whose clone did not sit beside the lock. The release bar is **not met**:
`signoff run --release` in clean-6's checkout fails mutants on both
revisions and passes every other check, lock included (release-14a,
SIGNOFF FAIL nbfe, 29 passed; release-14b, SIGNOFF FAIL nbfe_b, 30
passed), as it did at bf13394 (release-13a, release-13b). At a release
only the design's own bench counts, and release 1.0's locked top-level
bench catches 24 of the 30 mutants drawn from 1.1's RTL (bar 26). With the
second top-level bench in tests/top, which sign-off counts outside a
release, 28 of 30 are caught. The records are runs/signoff_1_1.rst and
runs/function.rst.

Release 1.0 (commit 209489f) stays signed off on both revisions, by one
`make signoff` from a clean checkout (clean-4) and by its release runs,
and stays buildable from its commit.

What 1.1 changed and what it gives (figures from clean-6 at f18445a, equal
to clean-5's and route-8's):

- The RTL gates the enabled register banks behind 106 new clock gates, and
  the flow builds the clock tree from sg13g2_buf_8 with buffers every 300
  um, leaf clusters within 60 um and no clock driver over eight loads. Both
  rest on run power-1 (runs/power.rst): the clock network took 78.1 mW of
  1.0's 107.96 mW.
- Sign-off's power figure on the workload at the typical corner is
  **66.51 mW** against 1.0's 107.96 mW (38.4% lower, target 86.0 mW):
  clock network group 18.44 mW (1.0: 45.81), sequential 29.89 mW (43.09),
  combinational 17.37 mW (18.26), SRAMs 0.80 mW (run power-3).
- Setup slack +0.424 ns, hold +0.053 ns. The insertion delay is 2.432 ns,
  0.310 ns shorter than 1.0's 2.742 ns, and port skew 0.220 ns (1.0:
  0.192, limit 0.5). The gating checks have at least +1.215 ns at sign-off
  extraction (runs/clock_tree.rst).
- Revision B, built by its unchanged ECO script on A's final database,
  adds 71 cells and moves none, and its worst demodulator output has
  +1.332 ns against its 52% budget (1.0: +1.330 ns).
- The kit's extra DRC rules pass on both revisions' layouts (drcx-13a and
  drcx-13b, `make drc-extra`, 862 rules, no marker), and the stricter
  antenna reading finds no marker on either (antenna-12a, antenna-12b).
- `make views` built both revisions' views from clean-5's databases and
  the view check passed on each (views-6, runs/views.rst).
- `make ci` passed in a clean clone of 8ff99ca in 13 minutes beside
  clean-6's flow (ci-7), with its layout and function parts side by side,
  and in 14 minutes at 8409046 with the second bench's eight runs (ci-8).

The second top-level bench has eight runs (runs/function.rst). A review
draw with another seed (`--seed 2`, mut-5s2) first caught 22 of 30, and
the runs added for its survivors raise that draw to 26 of 30 and 19 of 20
(mut-6s2, and mut-7s2 once the bench's seed took effect), while sign-off's
own draw stays at 28 of 30 and 16 of 20 (mut-6, mut-7). Every run passes
with seeds 1 to 4. `make bench-faults` plants 69 faults in those runs, and
each is caught. These runs came after the release commit. They change only
tests/top and the second bench's run list in signoff/nbfe_design.toml, and
sign-off's function checks pass on them (mut-7), but no whole `make
signoff` has run at a later commit.

Open, and why:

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
  1.0 and AFil.g2, where one 800 um window holds 24.77% Activ against 25%.
  Fill is left to chip integration (doc/integration.rst).

| Revision | Database | Run | Commit | Verdict |
|---|---|---|---|---|
| A 1.1 | route-8, rebuilt by `make signoff` from a clean checkout beside the lock (build/flow/results/nbfe/eco/6_final) | clean-6, `signoff run signoff/nbfe.toml` within `make signoff` | f18445a | SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| B 1.1 | eco-b4, rebuilt by the same `make signoff` (build/eco_b/results/6_final) | clean-6, `signoff run signoff/nbfe_b.toml` within `make signoff` | f18445a | SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults |
| A 1.1 | route-8, rebuilt by `make signoff` from a clean checkout (build/flow/results/nbfe/eco/6_final) | clean-5, `signoff run signoff/nbfe.toml` within `make signoff` | bf13394 | SIGNOFF PASS nbfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults |
| B 1.1 | eco-b4, rebuilt by the same `make signoff` (build/eco_b/results/6_final) | clean-5, `signoff run signoff/nbfe_b.toml` within `make signoff` | bf13394 | SIGNOFF PASS nbfe_b: 30 passed; not applicable: lock, rebuilt, levels, faults |
| A 1.1 | route-8, clean-6's database | release-14a, `signoff run signoff/nbfe.toml --release` | f18445a | SIGNOFF FAIL nbfe: 29 passed; failed: mutants (24 of 30 with the locked bench) |
| B 1.1 | eco-b4, clean-6's database | release-14b, `signoff run signoff/nbfe_b.toml --release` | f18445a | SIGNOFF FAIL nbfe_b: 30 passed; failed: mutants (24 of 30 with the locked bench) |
| A 1.1 | route-8, equal to clean-5's | release-13a, `signoff run signoff/nbfe.toml --release` | bf13394 | SIGNOFF FAIL nbfe: 29 passed; failed: mutants (24 of 30 with the locked bench) |
| B 1.1 | eco-b4, equal to clean-5's | release-13b, `signoff run signoff/nbfe_b.toml --release` | bf13394 | SIGNOFF FAIL nbfe_b: 30 passed; failed: mutants (24 of 30 with the locked bench) |
| A 1.1 | route-8, the kit's extra DRC rules | drcx-13a, `make drc-extra-a` | 7fbd1c0 | drc passed, 862 rules, no marker (SIGNOFF PARTIAL, drc alone) |
| B 1.1 | eco-b4, the kit's extra DRC rules | drcx-13b, `make drc-extra-b` | 7fbd1c0 | drc passed, 862 rules, no marker (SIGNOFF PARTIAL, drc alone) |
| A | route-5e, rebuilt by `make signoff` from a clean checkout (build/flow/results/nbfe/eco/6_final) | clean-4, `signoff run signoff/nbfe.toml` within `make signoff` | 209489f | SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| B | eco-b2, rebuilt by the same `make signoff` on A's final database (build/eco_b/results/6_final) | clean-4, `signoff run signoff/nbfe_b.toml` within `make signoff` | 209489f | SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults |
| A | route-5e, clean-4's database | release-4a, `signoff run signoff/nbfe.toml --release` | 209489f | SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| B | eco-b2, clean-4's database | release-4b, `signoff run signoff/nbfe_b.toml --release` | 209489f | SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults |
| A | route-5e, the kit's extra DRC rules | clean-2, whole `signoff run signoff/nbfe.toml` with the extra rules | 5877ed4 | SIGNOFF PASS nbfe: 30 passed |
| B | eco-b2, the kit's extra DRC rules | clean-3b, whole `signoff run signoff/nbfe_b.toml` with the extra rules | deb6136 | SIGNOFF PASS nbfe_b: 31 passed |

`make signoff` applies the rule set of a release run (`decks.extra_rules =
false`); the kit's extra DRC rules, about 3 hours per revision, run in
`make drc-extra`. The databases of clean-4 equal those of the other runs in
the table (DEF and netlist byte for byte, GDS by scripts/same_layout.py), and
so do clean-5's and clean-6's with route-8's and eco-b4's, on which the 1.1
release and extra-rule runs were made.

The project's own checks pass on both layouts: the floorplan check
(revision B in its own mode), the scan shift through all 12 chains, the
four-state reset check and TopMetal2 (`make checks`, `make checks-b`). The
hand-off views of both revisions are built from the signed-off databases and
pass the view check (runs/views.rst). The figures below come from the
release runs release-4a and release-4b at commit 209489f; every figure in
their reports but the simulation time equals that of the release runs
release-a and release-b at commit deb6136, and clean-4 gave the same
setup, hold, power, port skew, IR drop and ECO figures. The records are
runs/corner.rst (A), runs/revision_b.rst (B) and runs/release.rst.

| Target | Specification | Revision A (release-4a, 209489f) | Revision B (release-4b, 209489f) | Revision A 1.1 (clean-6, f18445a) |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), ring 25 MHz | setup +0.278 ns (func, slow, extracted); scan shift +3.240 ns | +0.278 ns; scan shift +3.240 ns | +0.424 ns; scan shift +1.862 ns |
| hold | no negative slack, fast corner too | +0.029 ns (fast), both modes | +0.029 ns | +0.053 ns (fast) |
| pass-through budget | 50% (4.26 ns) each side | pt_out +2.153 ns, the worst output | met; every output at least +1.330 ns | pt_out +1.548 ns, the worst output |
| demodulator budget | A 40% (3.40 ns), B 52% (4.43 ns) | met; every output at least +2.153 ns | +1.330 ns (demod_tlast) | met |
| grant input budget | A 45%, B 55% (4.68 ns) | met; every register input at least +0.278 ns | met; at least +0.278 ns | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over (worst 0.572 ns, 288.9 fF) | none over | none over |
| insertion delay | 1.1 not longer than 1.0 (the plan) | 2.742 ns (core_clk, slow, mean) | 2.742 ns | 2.432 ns |
| port skew | sign-off's limit 0.5 ns | 0.192 ns (core_clk, slow) | 0.192 ns | 0.220 ns |
| sustained input | one sample pair per 3.8 cycles (263 a kcycle) | 263 | 263 | 263 |
| cells | about 32,000 planned, re-planned to 64,000 (doc/plan.rst, Size) | 80,145 logic cells synthesized, 100,314 placed, 1,541,946 um2 | 100,417 placed | 71,092 logic cells synthesized, 91,631 placed, 1,434,160 um2 |
| ECO size | at most 1,000 cells added or moved | | 67 added, 0 moved | B: 71 added, 0 moved (clean-5) |
| outline | about 3:2, die 4,410,000 to 4,499,000 um2 | 2,571.84 x 1,732.50 um (4,455,713 um2, 1.48:1) | the same | the same |
| utilization | 48% at the start | 57.8% after routing, macros included | 57.8% | 46.2% at the start, 55.2% after routing |
| static IR drop | 3% per rail | 0.058% VDD, 0.053% VSS | passed | 0.043% VDD |
| power | workload at the typical corner; 1.1's target 86.0 mW | 108.0 mW (107.96) | 108.0 mW | **66.51 mW**, target 86.0 mW (power-3) |
| layers | signals Metal1 to Metal5, TopMetal2 free | no net above Metal5, no shape on TopMetal2 | the same | the same |
| DRC | clean, no waiver | 0 (590 rules of the main deck; with the kit's extra rules 0 in clean-2 and drc-extra-a; density not in sign-off, see below) | 0 (with the extra rules 0 in clean-3b) | 0 (main deck; with the extra rules 0 in drcx-13a, B 0 in drcx-13b) |
| LVS | clean | passed | passed | passed |
| RTL coverage | 90% lines and branches | 98.87% and 98.13% | the same | 99.20% and 98.87% with both benches (98.44% of branches with the locked bench alone) |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | the same | 28 of 30 with both benches, 16 of 20 (mut-7); at a release 24 of 30 with the locked bench (fails); review draw 26 of 30, 19 of 20 (mut-7s2) |
| scan chains | about 1,000 flip-flops at most, ring on its own | 11 core chains of 906 or 907 and a ring chain of 195, all shift | the same | 11 core chains of 905 to 909 and the ring chain, all shift |

What the checks leave out is written in the runs' notes and stands here in
brief. DRC ran the kit's main deck in tiles with the SRAMs as black boxes,
without the kit's extra rules (a release leaves them out above 10,000 cells,
and `make signoff` sets `decks.extra_rules = false`; they run in `make
drc-extra`) and without density. The static drop is computed with ideal supplies on the
TopMetal1 straps, so the chip's own drop above them adds to it. Power comes
from a workload run without cell delays, so glitch power is left out. The
equivalence and rtl checks compare with scan_en and test_mode at 0, and the
project's scan shift check simulates the shift through every chain of the
final netlist. Six mutants survive in 1.0's draw, and six in 1.1's with
both top-level benches, two over all modules and four in control logic
(runs/function.rst, mut-7).

The design has one level, so flat timing across a hierarchy does not apply,
and the constraints do not limit clock-path slew, so no own slew check is
needed. The accumulator's forwarding proof (`make -C tests/unit/sets
formal`) is unbounded: k-induction over six cycles with smtbmc and z3. No
locked limit was found to misstate the requirements, in the comparison of
signoff/nbfe.limits.toml and signoff/nbfe_b.limits.toml with the
requirements' Targets and Change order B.

## Release 1.0

Release 1.0 is commit 209489f: `make signoff` at that commit, from a clean
checkout with an empty build folder (run clean-4), rebuilt revision A to
GDS with its timing ECO and revision B on A's final database, and gave
SIGNOFF PASS nbfe (revision A, 30 passed; not applicable: frozen, rebuilt,
levels, faults) and SIGNOFF PASS nbfe_b (revision B, 31 passed; not
applicable: rebuilt, levels, faults), and `make checks` and `make checks-b`
passed, in 2 hours 34 minutes. The release runs at that commit, on
clean-4's databases, say the same: release-4a, `signoff run
signoff/nbfe.toml --release`, SIGNOFF PASS nbfe (30 passed), and
release-4b, `signoff run signoff/nbfe_b.toml --release`, SIGNOFF PASS
nbfe_b (31 passed). `make views` then built both revisions' views from
those databases, and the view check passed on each (views-4). Later commits
change only documents and run records.

Earlier runs from clean checkouts with empty build folders:

- `make signoff` at commit 5877ed4 (run clean-2) rebuilt revision A and
  gave SIGNOFF PASS nbfe with the kit's extra DRC rules, and `make checks`
  passed.
- `make signoff` at commit deb6136 (run clean-3) rebuilt A, its timing ECO
  and revision B, each equal to the signed-off databases, and `make checks`
  and `make checks-b` passed; its two whole sign-off runs side by side
  exceeded the machine's memory. B's whole sign-off with the extra rules on
  that database (clean-3b) gave SIGNOFF PASS nbfe_b.
- A build of commit 30de4c2 (`make eco-b`, run clean-1) gave the same
  databases as well.

The kit's extra DRC rules are not part of `make signoff` since commit
209489f. They passed on both revisions' databases: A in clean-2's whole run
and in drc-extra-a (`make drc-extra-a` at 209489f, drc alone, 10,353 s), B
in clean-3b's whole run.

Open:

- The kit's extra DRC rules (latch-up and the maximal rule set) are
  outside `make signoff`, which applies a release run's rule set so that
  both revisions' verdicts come in one run of under 3 hours. They passed on
  A's database at 209489f (drc-extra-a) and on B's identical database at
  deb6136 (clean-3b); `make drc-extra-b` has not been run at 209489f.
- Density is not part of sign-off's DRC. The kit's density rules on both
  final layouts (runs density-a and density-b, runs/layout_probes.rst) fail
  13 minimum rules, global and in 800 um windows (Metal2 13.91% against
  35%, for one), and no maximum rule: the block carries no fill, so fill and
  the density check are left to chip integration (doc/integration.rst).
- A stricter copy of the kit's antenna deck, from the sign-off command's
  guide, reads a cumulative ratio of 204.7 (limit 200, up to 220 allowed by
  the guide for that reading) on one net, the memory enable of accumulator
  1's SRAM, in both revisions (runs antenna-a and antenna-b). The kit's own
  antenna deck (antkit-a) and sign-off's antenna check pass it. It is not
  repaired, because a diode there would change the signed-off databases.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, gcc,
Python 3, KLayout and the IHP SG13G2 kit in $PDK_ROOT/ihp-sg13g2.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model, unit benches, the second bench's planted faults, sign-off's lock, design, bench, coverage and mutants, and beside them the flow through global placement with its checks and `signoff run --early` (its log printed at the end) |
| `make unit` | unit benches against the C model |
| `make bench` | the locked top-level bench through sign-off |
| `make bench-faults` | the second top-level bench (tests/top) with each of its expectations made wrong in turn; every such run must fail |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage; each stage is redone when the content of its inputs changes, at its own pinned thread count |
| `make timing-eco` | the last timing and electrical repairs on the final database, routed incrementally, in build/flow/results/nbfe/eco |
| `make signoff` | the flow to GDS and the timing ECO; revision A's whole sign-off and `make checks`, with revision B's ECO beside them (log in build/eco-b.log); then B's whole sign-off and `make checks-b`; each sign-off on 7 cores (SIGNOFF_CORES), with the kit's main DRC rules as at a release |
| `make drc-extra` | sign-off's drc with the kit's extra rules (latch-up and the maximal rule set) on each revision's final GDS, one revision after the other, about 3 hours each (build/signoff/drc-extra-a, drc-extra-b) |
| `make checks`, `make checks-b` | the project's own checks on each revision's layout: floorplan and scan targets, scan shift, four-state reset, TopMetal2 |
| `make eco-b`, `make signoff-b` | revision B as an ECO on A's signed-off database, and its sign-off and own checks |
| `make views` | hand-off views in build/views/a and build/views/b: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, then the view check |
| `make grt-report`, `make place-report`, `make route-report` | timing, detours, density and the layout picture |
| `make tree-report` | the clock tree right after it is built: insertion delay, port-register latency and skew, each gate's lead over its registers, and the gating checks (build/flow/reports/tree.txt) |
| `make power-report` | the workload's power from revision A's sign-off folder, by group, clock network part, unit and cell type (build/power/summary.txt) |
| `make density-report` | the kit's density rules on both revisions' final GDS, as figures for the chip's fill (build/density) |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
