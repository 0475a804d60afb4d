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

![placed layout](runs/place.png)

The specification is doc/plan.rst, the port and register reference
doc/interface.rst, and the review table doc/design_review.rst.

## Status

The block is **not signed off**. The RTL is complete at full size and passes
its top-level bench, its unit benches, coverage and mutants; the design places
on its designed floorplan within the placed timing target. Timing after the
clock tree, routing, GDS and the whole sign-off run are open. Revision B has not been
started.

Figures below come from commit 497a6fe and the runs named in
runs/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) | placed WNS +0.008 ns at the slow corner, ideal clocks | place-3 |
| sustained input | at least 263 pairs a kcycle | 263 (bench_sample_pairs_per_kcycle) | bench |
| cells | about 32,000 planned, 64,000 ceiling | 78,591 synthesized, buffers aside (2.5 times the plan) | synth-3 |
| starting utilization | 48% | 48.0% | synth-3 |
| outline | about 3:2, long side east-west | 2,571 x 1,733 um die (1.48:1) | synth-3 |
| placed utilization | | 54.2% | place-3 |
| RTL line and branch coverage | 90% | 98.8% and 98.0% | function |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | function |
| scan chains | at most about 1,000 flops, ring on its own | 11 core chains of 907 or 908, ring chain of 194 | place-3 |
| setup and hold, all modes and corners | no negative slack | open (not routed) | |
| static IR drop | 3% per rail | open | |
| DRC and LVS | clean, no waiver | open | |

Closed: specification and interface, bit-exact C model at the NCO, decimator,
FFT and combiner, full RTL, unit benches, top-level bench with the throughput
figure, coverage and mutants, constraints for both modes passing
`signoff run --early`, and placement on the designed floorplan.

Open: the cell count, which is 2.5 times the planned 32,000 and calls for
re-planning the size (runs/synth.rst), timing after the clock tree (the first tree run ends at -0.549 ns of setup
with 5,270 failing endpoints, runs/cts.rst), global routing (the first
attempts overflow where pt_out crosses the repetition buffers), detailed
routing, GDS, hold at the SRAM inputs (review R11), the
first DRC on the repetition-buffer gap (review R10), the whole sign-off run,
RTL freeze, and revision B.

The design has one level, so flat timing across a hierarchy does not apply.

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
| `make signoff` | the flow to GDS and the whole sign-off run |

Build output goes to build/. `design.json` is written by
scripts/design_json.py from rtl/ and tb/runs.txt.
