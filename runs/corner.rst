Repetition buffers in the north-east corner (place-4, cts-3, grt-3, route-3)
============================================================================

Commit f2642c9 (placement and clock tree) and 1142404 for the reports, ``make
place place-report``, ``make cts`` and ``make grt grt-report`` at eight
threads, the synthesized netlist of route-2. R0 and R1 stand stacked in the
north-east corner with their pins facing south, the pass-through band runs
from the west to the east edge with no macro in it, and pt_in and pt_out are
centred on the band. The floorplan check passes on the placed database
(runs/floorplan_check.rst).

Placement
---------

=============================  ===============  ===============
Figure                         place-3          place-4
=============================  ===============  ===============
placed cells                   91,735           93,379
placed cell area               1,388,452 um2    1,394,321 um2
placed utilization             54.1%            54.3%
setup WNS, slow corner, func   +0.008 ns        -0.066 ns
setup TNS, slow corner, func   0.000 ns         -0.323 ns
failing endpoints              0                5
=============================  ===============  ===============

The standard-cell density by zone (``place_density.txt``, in percent of the
area free of macros and halos) shows no zone near the north pins or in slice
0's channel above the mean, which answers the first review finding::

    zone                          cells um2     free um2  density  of mean
    core                            1394321      3275433    42.6%     1.00
    north of the band                598961      1323736    45.2%     1.06
    south of the band                482694      1346666    35.8%     0.84
    band                             312667       605030    51.7%     1.21
    north pins, C0a1 to R0            29833       113738    26.2%     0.62
    slice 0 channel                   14412        75388    19.1%     0.45
    under R1                         127514       218991    58.2%     1.37

The placer leaves slice 0's channel sparse and puts much of slice 0 under R1
beside slice 1. The south-east corner, east of C1a1 and below the
demodulator pins, stays almost empty, which leaves revision B room there.

Clock tree and global route
---------------------------

After the tree the repair met setup (+0.001 ns) and put in 1,001 hold
buffers to reach the 0.05 ns margin. Global routing needed eight extra
iterations and then ended with no overflow (Metal2 46.7%, Metal3 42.6%,
Metal4 15.3%, Metal5 22.0% of the derated capacity). The repair after global
routing, which counts 1.5 times the platform's capacitance, ended at -0.450
ns on 346 endpoints under that estimate, and the hold repair that follows it
with the platform's values put in 94 buffers.

``make grt-report`` reads the same database with the platform's wires and
the sign-off constraints of the functional mode (``grt_timing.txt``,
``grt_nets.txt``)::

    setup WNS (slow, func)          0.439 ns
    setup TNS (slow, func)          0.000 ns
    failing endpoints                   0
    pt_in      129 nets, mean ratio 0.94, worst pt_in[99] at 1.21 (36 um routed, 30 um apart)
    pt_out     129 nets, mean ratio 0.92, worst pt_out[65] at 1.16 (36 um routed, 31 um apart)
    u_pt_pipe  549 nets, mean ratio 1.02, worst u_pt_pipe/net27182 at 1.68 (86 um routed, 51 um apart)
    2 of the 200 longest nets are routed over 1.5 times their half-perimeter

No pt net is detoured, where route-2 had 89 of its 129 pt_out nets over 1 mm.
The two detoured nets among the 200 longest are g_accumulator[0]'s
buffer_data[53] (1,829 um for 407 um apart) and drain_rdata[44] (1,764 um
for 440 um apart), which both leave slice 0's channel through its west
mouth because R0 and R1 reach the east edge. The accumulator's forwarding
adder and the combiner's request address, which failed on route-1 and
route-2, have positive slack at this stage, so neither is pipelined.

The drain from the slices to demod_tx (the second review finding) has room
at this stage: the worst path from slice 0 into demod_tx has +3.02 ns of
slack (demod_tdata[39]) and from slice 1 +3.62 ns (skid_data[13]), read with
``report_checks -from`` the slice's cell outputs ``-to`` demod_tx's cells.

Routed (route-3)
----------------

The global-routed database above was routed by the flow's own stages
(detailed routing, antenna repair, fill, final report and GDS) in
build/flow-r3, at six threads. Detailed routing ended with no violation and
the antenna repair with none after two rounds. Sign-off's timing group on
the result (``signoff run signoff/nbfe.toml -D flow=flow-r3 --only timing``)
meets setup at every corner and in both modes, for the first time::

    setup/func/slow_1p08V_125C pass 0.72103 ns, g_accumulator[0].u_accumulator/stage_addr[20]$_DFF_P_/Q to u_combiner/u_reader/g_antenna[1].u_queue/storage[55]$_DFFE_PP_/D
    output_setup/func/slow_1p08V_125C pass 1.6802 ns, u_pt_pipe/pt_out[107]$_DFF_P_/Q to pt_out[107]
    hold/func/fast_1p32V_m40C fail -0.064974 ns, g_channel[0].u_channel/u_decimator/u_fir/out_data[7]$_DFFE_PN0P_/Q to g_capture[0].u_port/u_ram/wr_data_q[31]$_DFF_P_/SCD; 174 of 20703 endpoints miss
    hold/func/slow_1p08V_125C fail -0.070711 ns, same path; 18 of 20703 endpoints miss
    capacitance/func/slow_1p08V_125C fail 17 pins over; worst g_accumulator[0].u_accumulator/u_ram/read_data[40]$_DFF_P_/Q 410.8 fF (at most 300)
    slew/func/slow_1p08V_125C fail 10 pins over; worst g_accumulator[0].u_accumulator/u_ram/write_data_q[39]$_DFF_P_/D 2.622 ns (at most 2.507)
    port_buffers fail 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]

==================================  ==================  ==================
Figure (sign-off, slow corner)      route-2             route-3
==================================  ==================  ==================
setup, func                         -0.609 ns, 18 ep    +0.721 ns
pt_out output setup                 -1.017 ns           +1.680 ns
hold, worst corner                  -0.051 ns, 52 ep    -0.071 ns, 175 ep
pins over slew / capacitance        38 / 59             10 / 17
ports without buffer                13                  3
==================================  ==================  ==================

The hold misses are scan-data pins whose flip-flop sits directly behind the
previous chain member's output, repaired to 0.05 ns over the constraints at
global route and short by up to 0.12 ns once extracted. The capacitance and
slew misses are nets of accumulator slice 0 that run around R1, because the
placer spread the slice under R1. The three scan_out ports are driven by the
last chain member's own output net. The next run keeps 0.15 ns of hold
margin in repair, fences slice 0 into its channel and its mouth, buffers
every scan port after stitching, and counts Metal5 at 2.4 times the
platform's capacitance in place of 1.5 times on every layer
(runs/cap_ratio.rst).

From a clean checkout (route-4)
-------------------------------

Commit 1142404, ``make signoff`` in a fresh clone with an empty build
folder, eight threads: the flow with flip-flops kept as named single-bit
cells, scan_en's setup left to the scan mode, 1.5 times the capacitance on
every layer in repair and a hold margin of 0.05 ns. Before sign-off's DRC
was reached, every check had run: all passed except slack and electrical,
rtl included (6 of 6, where route-2 failed it)::

    fail hold/func/fast_1p32V_m40C: -0.049265 ns, g_channel[0].u_channel/u_mixer/sample[38]$_DFFE_PN0P_/Q to u_dfe_rx/beat_data[8]$_DFFE_PP_/SCD; 73 of 20689 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst g_accumulator[0].u_accumulator/buffer_data[35]$_DFFE_PP_/Q 346.9 fF (at most 300)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3], scan_out[5]
    PASS  lvs          11 of 11 items passed, 1082 s

The run was then killed by the machine's out-of-memory killer (about 8.8 GB
for the sign-off process, beside a second sign-off's DRC and an ECO), so it
left no DRC result and no report, and the project's own checks were run
without it.

Slice 0 fence (place-5 attempts)
--------------------------------

Two runs fenced accumulator slice 0 into its channel and 200 um, then 480 um,
west of the channel's mouth (an exclusive region). Global placement counts
the fixed macros of the whole core against the region's area and gives it a
negative target density, and repair then stops::

    [INFO GPL-0015] Region area:                121496.688 um^2
    [INFO GPL-0017] Fixed instances area:       977342.890 um^2
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    [CRITICAL RSZ-2008] buffering pin g_accumulator\[0\].u_accumulator/_2303_/Y: wire step options empty

The fence was dropped (commit f2d3c1b).

route-5
-------

Flow at commit f2d3c1b, eight threads: scan outputs buffered after
stitching, 0.15 ns of hold margin in repair, Metal5 at 2.4 times the
platform's capacitance and the other layers at 1.0 in the repair after
global routing (runs/cap_ratio.rst). Placement reached +0.158 ns, the tree's
repair put in 1,799 hold buffers, and global routing ended with no overflow,
0 of the 200 longest nets detoured and the setup repair needing only 33
buffers. Sign-off (``--only slack -v`` and the whole run up to the point
where it was killed, then ``--only`` for the rest)::

    pass setup/func/slow_1p08V_125C: 0.28822 ns, g_accumulator[0].u_accumulator/stage_addr[20]$_DFF_P_/Q to u_combiner/u_reader/g_antenna[1].u_queue/storage[25]$_DFFE_PP_/D
    pass output_setup/func/slow_1p08V_125C: 2.1532 ns, u_pt_pipe/pt_out[79]$_DFF_P_/Q to pt_out[79]
    fail hold/func/fast_1p32V_m40C: -0.02257 ns, g_channel[0].u_channel/u_decimator/u_fir/g_ring[2].line[29]$_DFFE_PN0P_/Q to g_capture[0].u_port/u_ram/rd_data[3]$_DFF_PN0_/SCD; 3 of 20689 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_accumulator[0].u_accumulator/u_ram/u_sram/A_DIN[2] 0.6476 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst g_accumulator[0].u_accumulator/buffer_data[39]$_DFFE_PP_/Q 332.5 fF (at most 300)

==================================  ==============  ==============  ==============
Figure (sign-off)                   route-3         route-4         route-5
==================================  ==============  ==============  ==============
setup, func, slow                   +0.721 ns       met             +0.288 ns
pt_out output setup                 +1.680 ns       met             +2.153 ns
hold, fast, endpoints missing       175             73              3
worst hold                          -0.071 ns       -0.049 ns       -0.023 ns
pins over slew / capacitance        10 / 17         0 / 4           2 / 5
ports without buffer                3               4               0
rtl                                 not run         pass            pass
==================================  ==============  ==============  ==============

The project's own checks pass on route-5: the floorplan check (every rule,
11 core chains of 906 or 907 and a ring chain traced through repair
buffers), the scan shift through all 12 chains, the four-state reset check
and TopMetal2. The remaining slew and capacitance pins are slice 0 nets
around R1, and the hold endpoints are scan-data pins behind the previous
chain member's output.

Timing ECO on route-5 (route-5e)
--------------------------------

``make timing-eco`` at six threads on route-5's final database, with its
own slow and fast extraction (flow/extract_corners.tcl, the nominal
extraction times 1.12 and 0.88) and a hold margin of 0.02 ns. The first
version repaired hold (25 buffers) but left the seven electrical pins as
they were, because a buffer on an annotated net leaves the extracted wire on
the driver's side. The second version then sizes up every driver still over
a limit (five slice 0 flip-flops to sg13g2_sdfrbpq_2, two buffers before
R0's A_DIN[2] and [3] to sg13g2_buf_4)::

    [INFO FLW-0971] cells added 29, moved 4, resized 7, removed 0, fill cells placed 0
    [INFO FLW-0972] wires removed from 62 of 91 changed nets

Incremental routing ended with no violation and no antenna violation.
scripts/compare_wires.py lists 11 unchanged nets whose wires the router
moved, two of them clock nets. Sign-off on the result (``-D stage=eco/6_final --only
slack,electrical,parasitics,antenna,routing,placement,equiv``) passes every
item of those checks; they fail only because signoff/pending still listed
them::

    setup/func/slow_1p08V_125C 0.27791 ns, g_accumulator[0].u_accumulator/stage_addr[20]$_DFF_P_/Q to u_combiner/u_reader/g_antenna[1].u_queue/storage[25]$_DFFE_PP_/D
    output_setup/func/slow_1p08V_125C 2.1531 ns, u_pt_pipe/pt_out[79]$_DFF_P_/Q to pt_out[79]
    hold/func/fast_1p32V_m40C 0.029263 ns, u_combiner/acc_data[35]$_DFFE_PN0P_/Q to g_accumulator[0].u_accumulator/stage_data[35]$_DFF_P_/D
    fail pending/*: nothing fails under the pending row nbfe:slack: remove the row
    fail pending/*: nothing fails under the pending row nbfe:electrical: remove the row

Those runs left DRC, LVS, gatesim, rtl, power, ir and the project's own
checks on route-5e to the whole run below, and revision B, which was built
on route-5 before this ECO, to run eco-b2 (runs/revision_b.rst).

Whole sign-off on route-5e (signoff-a)
--------------------------------------

``make signoff`` now runs the timing ECO first, and signoff/nbfe.toml reads
its database and GDS (build/flow/results/nbfe/eco/6_final). The figures of
route-5e were first written to runs/signoff.csv by a run with ``--record``
and every check that gives a figure (run record-a, 16 checks passed). The
whole run with the release bars, ``signoff run signoff/nbfe.toml -j 8
--release`` at commit 21060a2, then took 23 minutes and passed::

    PASS  slack        39 of 39 items passed, 557 s
    PASS  electrical   19 of 19 items passed, 554 s
    PASS  gatesim      24 of 24 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1229 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  lvs          11 of 11 items passed, 1365 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC ran the deck's 590 rules in tiles, with the SRAMs as black boxes. The
kit's extra rules and the density rules were not run, as the notes say. The
earlier whole runs (route-4 and route-5) were killed while two DRC jobs of
separate runs shared the machine; this one ran alone. The mutant draw left
the six survivors that runs/function.rst describes (3, 4, 13, 26, 99 and
112), 26 of 30 and 18 of 20 caught.

==================================  ==============  ==============
Figure (sign-off)                   route-5         route-5e
==================================  ==============  ==============
setup, func, slow                   +0.288 ns       +0.278 ns
pt_out output setup                 +2.153 ns       +2.153 ns
worst hold, fast                    -0.023 ns       +0.029 ns
pins over slew / capacitance        2 / 5           0 / 0
worst slew, R0 A_DIN                0.648 ns        0.572 ns
worst capacitance, slice 0          332.5 fF        288.9 fF
placed cells                        n/a             100,314
wire length                         n/a             4,947,977 um
power, workload, typical            n/a             108.0 mW
static drop, VDD / VSS              passed          0.058% / 0.053%
DRC, LVS                            not run         pass
verdict                             FAIL            PASS
==================================  ==============  ==============

The project's own checks (``make checks``) pass on route-5e: the floorplan
check (11 core chains of 906 or 907 flip-flops and a ring chain of 195,
traced through repair cells), the scan shift through all 12 chains (10,171
scan flip-flops), the four-state reset check and TopMetal2.
