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

![routed layout](runs/route.png)

The specification is doc/plan.rst, the port and register reference
doc/interface.rst, and the review table doc/design_review.rst.

## Status

The block is **not signed off**. The RTL is frozen at commit 497a6fe
(doc/plan.rst, RTL freeze). The full design is routed to GDS from committed
files with no router or antenna violation. The whole
`signoff run signoff/nbfe.toml` was made on the first routed run (route-1)
and passed every check except slack and electrical, DRC and LVS included. The second routed
run (route-2, commit 86349c7), whose repair after global routing counts 1.5
times the platform's wire capacitance, cut the setup miss from -3.120 ns on
203 endpoints to -0.609 ns on 18, but missed hold by 0.051 ns on 52
scan-data pins; its timing, layout and logic groups and LVS were run, and
its DRC was not. The misses come from nets that the router draws around
the repetition buffers, because the global router counts no capacity over an
SRAM on any layer (runs/route.rst). Revision B is written as a scripted ECO
(eco/) but has not been run on a routed database.

Figures below come from the runs named in the last column (runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) | setup -0.609 ns on 18 endpoints, pt_out output -1.017 ns (slow corner, extracted) | route-2 |
| hold | no negative slack | -0.051 ns on 52 scan-data pins (fast corner); +0.001 ns on route-1 | route-2 |
| slew and capacitance | Liberty and SDC limits | 38 and 59 pins over at the slow corner | route-2 |
| sustained input | at least 263 pairs a kcycle | 263 (bench_sample_pairs_per_kcycle) | route-1 |
| cells | about 32,000 planned, 64,000 ceiling | 78,591 synthesized, buffers aside (re-planned, doc/plan.rst, Size) | synth-3 |
| starting utilization | 48% | 48.0% | synth-3 |
| outline | about 3:2, long side east-west | 2,571 x 1,733 um die (1.48:1) | synth-3 |
| routed area | | 1,538,700 um2 of standard cells, 57.7% with macros | route-2 |
| power | | 107.3 mW on the workload (sign-off's power check) | route-2 |
| static IR drop | 3% per rail | passed (sign-off's ir check) | route-2 |
| RTL line and branch coverage | 90% | 98.8% and 98.0% | function |
| mutants caught | 26 of 30, 14 of 20 in control | passed (sign-off's mutants check) | route-1 |
| scan chains | at most about 1,000 flops, ring on its own | 11 core chains of 907 or 908 and a ring chain of 194, all shift | route-2 |
| LVS | clean | passed | route-2 |
| DRC | clean, no waiver | passed, SRAMs as black boxes, density not checked | route-1 |
| TopMetal2 | nothing drawn, TM2.bR | no shape (scripts/check_topmetal2.py) | route-1 |

Closed: specification and interface, C model, full RTL and its freeze, unit
benches, top-level bench, coverage and mutants, constraints for both modes,
placement, clock tree, global and detailed routing, GDS, and the sign-off
checks lock, design, size, bench, gatesim, coverage, mutants, structure,
crossings, equiv, rtl, placement, macros, grid, routing, antenna, power, ir,
lvs, drc, goals, corners, parasitics, clocks, sdc, constrained and exceptions
(route-1; route-2 repeated the timing, layout and logic groups, and all but rtl passed again). The project's
own checks passed on route-1; on route-2 the scan shift and reset checks
pass and the floorplan check fails (below).

Open, each in signoff/pending with its figure: setup, hold and the electrical
limits (route-2); sign-off's rtl check on route-2, which contradicts its
passing equiv check and route-1's rtl result and is listed as a 'tool:'
item (no own check stands in for it; the evidence is sign-off's equiv on
route-2 and its rtl on route-1); and the floorplan check's chain trace, which stops in
chain 3 on route-2 where timing repair restructured a flip-flop's output net,
while the scan shift simulation shifts that chain whole. Revision B follows. `make views` builds
the hand-off views from route-2 (GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC), which is not signed off. runs/signoff.csv holds
route-1's figures, so the record check will differ on route-2 until the next
whole run is recorded.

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
| `make eco-b` | revision B as an ECO on the final database |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
