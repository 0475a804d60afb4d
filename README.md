# Eleuthera-NBFE

Eleuthera-NBFE is the NB-IoT and LTE-M uplink narrowband front end of a
small-cell receiver, one flat block `nbfe` in IHP SG13G2 at 117.5 MHz. It
takes two antennas from the DFE at 30.72 Msps, mixes one NB-IoT carrier or
LTE-M narrowband to DC in each of its two extraction channels, decimates to
1.92 or 0.96 Msps, transforms every symbol with a shared 128/256-point FFT,
tracks phase and frequency on the DMRS, combines the antennas, accumulates
repetitions in six SRAM macros and streams the combined resource elements to
the demodulator. It also carries the 129-bit wideband PUSCH bus across the
block through two register stages.

![routed layout of revision A, route-5](runs/route.png)

The specification is doc/plan.rst, the port and register reference
doc/interface.rst, the review table doc/design_review.rst and what chip
integration needs doc/integration.rst.

## Status

The block is **not signed off**, and release 1.0 has not been made. The RTL
is frozen at commit 497a6fe (doc/plan.rst, RTL freeze). Revision A's best
layout is route-5e: route-5 (flow at commit f2d3c1b, the corner floorplan)
after `make timing-eco` at commit fcc21bf. Run records are in runs/
(runs/README.rst, runs/corner.rst).

On route-5e sign-off's slack and electrical checks pass every item: setup
+0.278 ns and hold +0.029 ns at the worst corners in both modes, the
pt_out budget +2.153 ns, and no pin over its slew or capacitance limit. On
route-5, from which it differs by 29 added and 7 resized cells, every other
check that was run passed, LVS included, and so did the project's own
checks. DRC has no result on the corner floorplan: both whole
`signoff run signoff/nbfe.toml` runs (route-4, `make signoff` from a clean
checkout at commit 1142404, and route-5) were killed by the machine's
out-of-memory killer during DRC, with two DRC jobs side by side. That is the
one row of signoff/pending. DRC, LVS, gatesim, rtl, power and ir were not
run on route-5e itself, and no whole run has been made on it.

Revision B was built by `make eco-b` on route-5 (before A's timing ECO): 67
cells added and none moved, the demodulator outputs +1.491 ns at B's 52%
budget, and sign-off's frozen, equiv, rtl and LVS checks pass. It inherits
route-5's hold and slice 0 misses (runs/revision_b.rst), and it is not
signed off.

| Target | Specification | Revision A | Run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) | setup +0.278 ns (slow corner, extracted), met at every corner and mode; B +0.289 ns | route-5e, eco-b |
| pass-through budget | 50% each side | pt_out output +2.153 ns | route-5e |
| demodulator budget | A 40%, B 52% | B +1.491 ns at 52% | eco-b |
| hold | no negative slack | +0.029 ns (fast corner), both modes; route-5 -0.023 ns on 3 pins | route-5e |
| slew and capacitance | Liberty and SDC limits | none over; route-5 had 2 over slew and 5 over 300 fF | route-5e |
| port buffers | every digital port | passed | route-5 |
| sustained input | at least 263 pairs a kcycle | 263 (bench_sample_pairs_per_kcycle) | route-5 |
| cells | about 32,000 planned, 64,000 ceiling | 80,203 synthesized with kept flip-flops (re-planned, doc/plan.rst, Size) | route-5 |
| outline | die 4,410,000 to 4,499,000 um2, about 3:2 | 2,570.88 x 1,732.50 um (4,454,050 um2, 1.48:1) | route-5 |
| routed area | | 2,444,294 um2 with macros (58%) | route-5 |
| static IR drop | 3% per rail | passed (sign-off's ir check) | route-4 |
| RTL line and branch coverage | 90% | 98.87% and 98.13% | mut-1 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 and 18 | mut-1 |
| scan chains | at most about 1,000 flops, ring on its own | 11 core chains of 906 or 907 and a ring chain of 195, all shift | route-5 |
| LVS | clean | passed | route-4 |
| DRC | clean, no waiver | no result on the corner floorplan (runs killed); passed on route-1 | route-1 |
| TopMetal2 | nothing drawn | no shape (scripts/check_topmetal2.py) | route-5 |

Closed on route-5: lock, design, size, bench, structure, coverage,
crossings, antenna, equiv, placement, parasitics, grid, corners, gatesim,
macros, rtl, clocks, constrained, exceptions, sdc, power, mutants, routing,
ir and lvs, and the project's own checks (floorplan, scan shift through all
12 chains, four-state reset, TopMetal2). The rtl check, which failed on
route-2, passes since synthesis keeps every flip-flop as a named single-bit
cell. The record check differs from runs/signoff.csv (route-1) in wire
length and excepted endpoints until a whole run is recorded.

Open: DRC (signoff/pending). `make signoff` does not yet run `make
timing-eco` ahead of sign-off, so from a clean checkout it judges route-5's
database with its hold and slice 0 misses. The accumulator's forwarding
proof (`make -C tests/unit/sets formal`) is unbounded: k-induction over six
cycles with smtbmc and z3, with strengthening invariants that the proof also
checks. No locked limit was found to misstate the requirements.

The design has one level, so flat timing across a hierarchy does not apply,
and the constraints do not limit clock-path slew, so no own slew check is
needed. Sign-off's clocks check measures skew at the port registers.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, gcc,
Python 3, KLayout and the IHP SG13G2 kit in $PDK_ROOT/ihp-sg13g2.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model, unit benches, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` |
| `make unit` | unit benches against the C model |
| `make bench` | the top-level bench through sign-off |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage; each stage is redone when the content of its inputs changes |
| `make signoff` | the flow to GDS, the whole sign-off run and `make checks` |
| `make checks` | the project's own checks on the final layout: floorplan and scan targets, scan shift, four-state reset, TopMetal2 |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make timing-eco` | the last timing and electrical repairs on the final database, routed incrementally, in build/flow/results/nbfe/eco |
| `make eco-b`, `make signoff-b` | revision B as an ECO on the final database, and its sign-off and own checks |
| `make grt-report`, `make place-report` | timing, detours and density at global route and placement |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
