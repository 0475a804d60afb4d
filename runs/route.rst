First routed run (route-1)
==========================

The working tree after commit 9f15ff6, with the filler cells moved after
routing as commit 399a6cc has them and the earlier constraints (resets with an
input delay), ``make final`` at eight threads, then the whole
``signoff run signoff/nbfe.toml`` on its GDS. This is the first GDS of the
full design.

Clock tree and global route
---------------------------

Two changes made global routing pass. R0 and R1 stood flush against the
core's east edge, where the core ring runs upright on Metal5, so every
pt_out bit had to drop from Metal5 to its Metal3 pin in the 5 um between the
macros and the ring. The first global routes kept 33 overflows there, and the
reroute after repair stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The pair now stands 24 um back from the core edge, with that channel kept
free of cells. The flow also timed the functional constraints with test_mode
free, so its repair chased the reset bypass from core_rst_n to every register
(5,270 endpoints at -0.549 ns in cts-1), a path that only the scan mode
times. The flow now holds test_mode at 0 and leaves only scan_en free, for
the hold repair of the shift paths.

==============================  ==========  ==========
Figure                          cts-2       route-1
==============================  ==========  ==========
setup after the tree's repair   -0.359 ns   +0.003 ns
failing endpoints               12          0
hold buffers of the tree stage  n/a         1,279
global route overflow           33          0
setup after global routing      n/a         0.000 ns
hold after global routing       n/a         +0.050 ns
==============================  ==========  ==========

Detailed routing
----------------

The first detailed route converged from 23,697 violations to none in five
passes (15 minutes at eight threads), but the antenna repair after it could
not place its 44 diodes, because filler cells had been placed before routing::

    [INFO GRT-0012] Found 11 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

Filler cells now go in after routing. The second route converged the same
way, the antenna repair added its diodes and routed again, and
check_antennas found no violation.

=====================================  ====================
Figure                                 route-1
=====================================  ====================
router violations                      0
antenna violations                     0
wire length                            4,722,660 um
vias                                   645,788
standard cells (fill aside)            97,880
standard cell area                     1,528,545 um2
macro area                             902,805 um2
core area                              4,230,700 um2
utilization, cells and macros          57.5%
static drop, VDD, flow's estimate      15.7 mV (1.3%)
=====================================  ====================

Sign-off on route-1
-------------------

The whole run passed lock, design, size, bench, structure, antenna,
crossings, coverage, equiv, placement, parasitics, corners, grid, clocks,
constrained, exceptions, sdc, macros, power, routing, gatesim, rtl, ir,
mutants, lvs, drc and goals (SIGNOFF FAIL, 27 passed). It failed slack and
electrical::

    fail setup/func/slow_1p08V_125C: -3.1199 ns (at least 0), u_combiner/request_op[1]$_DFFE_PN0P_/Q to
        g_accumulator[1].u_accumulator/u_ram/addr_q[8]$_DFF_P_/D; 203 of 20711 endpoints miss, by 152.9 ns in all
    fail output_setup/func/slow_1p08V_125C: -1.192 ns (at least 0), u_pt_pipe/pt_out[93]$_DFF_P_/Q to pt_out[93]
    fail recovery/scan/slow_1p08V_125C: -5.4185 ns (at least 0), core_rst_n to
        g_channel[1].u_channel/u_decimator/u_fir/g_ring[3].line[68]$_DFFE_PN0P_/RESET_B
    fail slew/func/slow_1p08V_125C: 354 pins over; worst g_accumulator[1].u_accumulator/_2548_/A 3.843 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 182 pins over

Global routing had estimated setup at 0.000 ns, so the miss appears only
once the router has drawn the wires. The worst nets are about 2 mm long
where their pins are 100 to 450 um apart. A gcell query of the global route
shows why: every routing layer over each SRAM, Metal5 included, is counted as
full (capacity 17, usage 17 over R0), so no net crosses a macro, and the
pass-through bus and the nets between the two sides of R0 and R1 run around
the pair. 89 of the 129 pt_out nets are longer than 1 mm, against about
850 um straight over the macros. The flow's timing at global routing used
shorter estimates of these nets than the router drew.

The recovery miss in the scan mode came from the constraints, which gave the
asynchronous resets an input delay of 40% and measured it from the mean
clock arrival, so that 6.3 ns of the 8.51 ns bound were spent before the
pin. The resets now carry no input delay, as the specification bounds them
by one core period from the pin, and sign-off treats them as timed by the
maximum delay alone.


Timing ECO attempts on route-1
------------------------------

A timing ECO on the routed database was tried as a scripted stage. It
extracted the layout with the platform's rules, scaled the capacitance by
1.12 and 0.88 for the slow and fast corners, and read back the same worst
setup slack as sign-off (-3.120 ns). Repair then resized 91 cells and added
about 180 buffers, with the changed nets estimated by wire load. Neither way
of routing the result worked:

==========================================  ===============================================
Attempt                                     Result
==========================================  ===============================================
changed nets only (incremental)             router stops, ``[ERROR DRT-1010] Unsupported
                                            non-orthogonal wire`` on unchanged nets to
                                            macro, tie and port pins
as above, with the 2,535 nets whose wires   318,991 violations in the first pass, stopped
start with an extended point routed again
every signal net again from a fresh         routed clean, setup -5.378 ns and TNS -734 ns
global route                                (from -3.120 and -161), stopped
==========================================  ===============================================

The starting TNS of -161 ns comes from the stage's own extraction, against
sign-off's -152.9 ns on the same layout.

A fresh route draws the detours around the SRAMs differently each time, so
repair on one route does not carry to the next. The stage was removed. The
cause was dealt with before routing instead: from route-2 until route-5 the
repair after global routing counted 1.5 times the platform's wire
capacitance on every layer. From route-5 on it counts Metal5 at 2.4 times and
the other layers at 1.0 (Extracted against estimated wire capacitance, Setup
scale).

Global routing over the SRAMs
-----------------------------

A gcell query of route-1's global route (dbGCellGrid capacity and usage)
gives every routing layer over each SRAM as full, for example Metal5 at
x = 2,000 um over R0 with capacity 17 and usage 17, against usage 3 in the
channel east of the pair. Three scratch global routes of the same database
were made with the macros' Metal4 obstructions removed, with all their
obstructions and Metal4 pin shapes removed, and with the SRAM grid's Metal5
over the macros removed. In each, pt_out[93] was still routed around R0
(guides up to y = 1,087 um, above R0's top edge at 1,057.5 um). The global
router therefore blocks an SRAM's whole area on every layer, and no floorplan
setting tried here lets a net cross one.

DRC on route-1
--------------

Sign-off's DRC passed (3 of 3 items, 9,956 s), with the SRAMs checked as
black boxes and density not checked. Its NWell table reported 516 NW.b1
markers (PWell width between NWell regions of different nets), all inside
the bit-cell arrays of the two RM_IHPSG13_1P_512x64 macros, 1.66 um wide and
146 um tall, which the verdict leaves out with the rest of the macros'
insides. The kit's deck, run in this project on the flow's own GDS with the
same tables (nwell, nbulay, deep mode), finds none, and none either on a clip
of the layout around R0 and R1 in flat mode or on a bare pair of the macro
2 um apart in flat mode. The GDS that sign-off checks has 53 cells against
the flow's 353, with 520 NWell strips at its top level inside the arrays, so
the markers follow from how that GDS is prepared.

Second routed run (route-2)
---------------------------

Commit 86349c7, ``make final`` at eight threads. The repair after global
routing counted 1.5 times the platform's wire capacitance on Metal2 to
Metal5 (flow/global_route.tcl), from the ratio of extracted to estimated
capacitance on route-1's worst nets (1.45 to 1.7). Its repair then ended at
-0.778 ns on 373 endpoints under that pessimistic estimate::

    final |  15 |  860 |  635 |  0 |  301 |  +0.4% |  -0.778 |  -51.8 |  -71.2 |  373 | g_accumulator[0].u_accumulator/buffer_data[126]

Detailed routing converged to no violation and the antenna repair to none
after four rounds. Sign-off's timing and layout groups on the result
(``signoff run --only timing,layout``) and its logic group:

========================================  ===============  ===============
Figure (sign-off)                         route-1          route-2
========================================  ===============  ===============
setup, slow corner, functional            -3.120 ns        -0.609 ns
failing setup endpoints                   203              18
setup TNS                                 -152.9 ns        -3.38 ns
pt_out output setup                       -1.192 ns        -1.017 ns
hold, worst over modes and corners        +0.001 ns        -0.051 ns (fast)
failing hold endpoints                    0                52
slew / capacitance pins over, slow        354 / 182        38 / 59
ports without a buffer                    0                13 (scan_in)
router and antenna violations             0 / 0            0 / 0
standard cell area                        1,528,545 um2    1,538,700 um2
wire length                               4,722,660 um     4,755,600 um
power, workload                           n/a              107.3 mW
========================================  ===============  ===============

The remaining setup endpoints are pt_out[91] and pt_out[93], whose output
buffers drive the detour around R0 and R1 (561 fF where the limit is 300),
the accumulator's forwarding adder (buffer_data[126] and [62] of
g_accumulator[0]) and one combiner request address. The hold misses are
scan-data pins of the capture buffers' write registers, where the repair's
pessimistic capacitance made the shift paths look slower than they are. The
repair also removed the input buffers of 13 scan_in ports.

Placement, antenna, grid, parasitics, corners, macros, power, ir, routing,
constrained, clocks, exceptions, sdc, size, structure, crossings, equiv and
gatesim and lvs pass on route-2. The rtl check fails with 110 registers of the DMRS
correlator and the mixers' low products unmatched or undecided, although
equiv proves route-2's netlist equal to the synthesized netlist, which the
flow rebuilds identically from the same RTL and script (the CI build of
commit 5b70944 gives the same file) and whose route-1 layout passed rtl. The
item is listed as a fault of the check ('tool:') until it is run again. The scan shift simulation passes all 12 chains and the
four-state reset check passes. The floorplan check fails: its chain trace
stops in chain 3 after 590 flip-flops at
g_accumulator[1].u_accumulator/stage_addr[20], whose Q net the timing repair
restructured, while the simulation traces chain 3 whole (908). DRC was not run
on route-2. route-2 was built before commit 5b70944 changed the
resets' input delay, so the next build runs synthesis and the clock tree
stage again.

Not tried yet: keeping the capacitance scaling to setup only, so that hold
repair sees the true fast-corner wires; pinning pt_out's output buffers at
the pins east of the pair; a pipeline stage in the accumulator's forwarding
adder, which needs an RTL change after freeze with this report as its
reason; and spreading the nets that cross R0 and R1 by moving the pair off
the pass-through band.
