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
is frozen at commit 497a6fe (doc/plan.rst, RTL freeze). The figures below
come from route-5 (flow at commit f2d3c1b), the first layout on the plan's
corner floorplan with every repair setting of this page, unless a row names
another run. Run records are in runs/ (runs/README.rst).

On route-5 sign-off passes setup at every corner in both modes (+0.288 ns
at the slow corner), the pt_out budget (+2.153 ns) and every logic,
function, placement and timing-setup check that was run. Three hold
endpoints miss by up to 0.023 ns at the fast corner, and seven pins of
accumulator slice 0 are over their capacitance or slew limit. These are the
rows of signoff/pending. The whole `signoff run signoff/nbfe.toml` on
route-4 and on route-5 was stopped by the machine's out-of-memory killer
during DRC, with both runs' DRC jobs side by side, so DRC has no result on
either layout; every other check of route-4 had passed or failed by then
(below), and route-5's remaining checks were run with `--only`.

| Target | Specification | Revision A | Run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) | setup +0.288 ns (slow corner, extracted), met at every corner and mode | route-5 |
| pass-through budget | 50% each side | pt_out output +2.153 ns | route-5 |
| hold | no negative slack | -0.023 ns on 3 scan-data pins (fast corner), both modes | route-5 |
| slew and capacitance | Liberty and SDC limits | 2 pins over slew (R0 A_DIN), 5 over 300 fF | route-5 |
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
| DRC | clean, no waiver | no result on route-4 or route-5 (run killed); passed on route-1 | route-1 |
| TopMetal2 | nothing drawn | no shape (scripts/check_topmetal2.py) | route-5 |

Closed on route-5: lock, design, size, bench, structure, coverage,
crossings, antenna, equiv, placement, parasitics, grid, corners, gatesim,
macros and rtl, and the project's own checks (floorplan, scan shift through
all 12 chains, four-state reset, TopMetal2). On route-4 (commit 1142404,
`make signoff` from a clean checkout) the same checks and clocks,
constrained, exceptions, sdc, power, mutants, routing, ir and lvs passed
before the run was killed. The rtl check, which failed on route-2, passes
since synthesis keeps every flip-flop as a named single-bit cell.

Open, each in signoff/pending with its figure and what was tried: hold on
three scan-data pins, the seven slice 0 pins, and DRC of the corner
floorplan. `make timing-eco` repairs such last violations on the routed
database and routes them incrementally (runs/eco_route.rst); its result on
route-5 is in runs/corner.rst. Revision B (eco/revision_b.tcl) has been run
on route-2 copies and on route-5 (runs/revision_b.rst); it is not signed
off. The accumulator's forwarding proof (`make -C tests/unit/sets formal`)
is unbounded: k-induction over six cycles with smtbmc and z3, with
strengthening invariants that the proof also checks. No locked limit was
found to misstate the requirements.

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
