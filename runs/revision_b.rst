Revision B: trials on route-2, eco-b on route-5 and eco-b2 on route-5e
=======================================================================

Revision B's ECO (eco/revision_b.tcl) was first tried on a copy of route-2's
final database (commit 86349c7), with route-2's SPEF for the timing of the
start. Route-2 has the earlier floorplan, with R0 and R1 at mid-height on the
east edge, but the same netlist, and its south edge is free from core x 2,100
to 2,500 um as well. The trials show the pin move, the timing of the moved
ports, the cell count and the incremental routing. The ECO was then run on
route-5, the floorplan that revision B starts from, as run eco-b.

Placed trial
------------

``make eco-b-placed`` with ECO_B_START and ECO_B_SPEF set runs everything
but the routing. With the script as it stands it took 2 minutes 43 seconds
on 4 threads::

    [INFO FLW-0950] 67 demodulator pins from x 2124.96 to 2524.96 um, 6.0606060606060606 um apart
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0046] Found 37 endpoints with hold violations.
    [INFO FLW-0971] cells added 71, moved 0, resized 0, removed 0, fill cells placed 0

The pins stand on Metal2 from demod_tvalid at the west end of the window to
demod_tdata[0] at the east end. The setup and hold endpoints that the repair
found lie outside the fence (the worst hold endpoint is a scan-data pin),
and it changed nothing there.

Sign-off's frozen check was run on the trial's database, with fill placed
again, against route-2 (``signoff run signoff/nbfe_b.toml --only
frozen,goals`` with results, stage and start set to them)::

    PASS  frozen       6 of 6 items passed, 134 s
            note: pins: frozen.except allows 67 changes
            pass eco_cells: 71 (at most 1000)
    figures: cells_added=71 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2 eco_cells=71

The count equals the ECO's own, and fill placed again is not counted. The
goals check errors in such a run on its other two goals, which need the
bench and the layout.

Demodulator outputs
-------------------

The worst demodulator output at the slow corner under revision B's
constraints, before the change on route-2's extracted wires and after it on
placement estimates with the platform's wire capacitance:

===========================================  ==================  ==================
Part of the path                             before,             after,
                                             demod_tdata[35]     demod_tdata[59]
===========================================  ==================  ==================
launch clock against the mean arrival, ns    +0.176              -0.043
clock to Q (sg13g2_sdfrbpq_1), ns            0.365               0.359
hold delay cell (sg13g2_dlygate4sd3_1), ns   0.649               0.634
port buffer (sg13g2_buf_1) and its wire, ns  0.195               0.969
pin buffer (sg13g2_buf_4), ns                none                0.496
slack, ns                                    +2.439              +1.410
===========================================  ==================  ==================

The 52% budget leaves 3.825 ns from the mean clock arrival (8.51 ns less
4.425 ns and 0.26 ns of uncertainty). After the change the path takes 2.458
ns from its launch clock. Route-2's port buffer now drives the 167 fF wire
to the pin buffer, with a slew of 1.05 ns, under half the Liberty limit of
2.51 ns, so the repair leaves it. The hold delay cell comes from route-2's
hold repair, and it stays.

==========================================  ==============  ==============
Check                                       before, ns      after, ns
==========================================  ==============  ==============
demod_tready to register, setup, slow       +2.501          +1.649
grant inputs, setup, slow                   +2.037          +1.861
demodulator outputs, hold, fast             +0.238          +0.287
demod_tready, hold, fast                    +0.005          +0.449
grant inputs, hold, fast                    -0.047          +0.052
==========================================  ==============  ==============

grant_data[6] misses hold by 0.047 ns on route-2's extracted wires with
revision A's minimum delays, which revision B keeps. Its port register is
clocked 0.164 ns after the mean arrival at the fast corner. The placement
estimate does not show the miss, so the ECO's hold repair leaves it.

Routed trial
------------

The routed trials ran with an earlier version of the script, whose repair
counted 1.5 times the platform's wire capacitance. It resized 24 port
buffers, moved 12 of them and added one buffer besides the 67 pin buffers.
On the routed result the worst of the new nets carried 116 fF of extracted
capacitance against 123 fF estimated, so the factor was brought down to
sign-off's 1.12 for the slow corner.

The ECO with NBFE_ECO_ROUTE=1 was run three times, with the incremental
routing procedures (eco/route_eco.tcl) as they stood at each start. The
first two stopped in detailed routing on pt_out[41], a net that the ECO does
not change::

    [INFO FLW-0972] wires removed from 91 of 159 changed nets
    Error: pt_out[41] 1 pin not visited #guides = 45
    Error: checkConnectivity break, net pt_out[41]
    [ERROR DRT-0206] checkConnectivity error.

The path that the router left for it ended at x 2,569.82 um, while its pin
starts at 2,569.88 um. The procedures then stopped rewriting the routed
start's wire ends, and the third run routed clean in 41 minutes on 4
threads. Antenna repair added 54 diodes, and ``make do-6_report do-gds`` of
the variant wrote the final database and GDS::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 6 net violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0971] cells added 122, moved 12, resized 24, removed 0

The ECO's own count includes the diodes (134 cells added or moved), and
sign-off's does not (80).

``signoff run signoff/nbfe_b.toml`` was run on the routed trial with results
and start set to it and to route-2, for the groups below (runs revb-trial
for frozen, goals and timing, and revb-trial2 for equiv, lvs and antenna):

===========  ==========================================================================
Check        Result
===========  ==========================================================================
frozen       pass, cells_added 68, cells_moved 12, cells_resized 24, nets_rerouted 219
equiv        pass, 10178 registers and 205 outputs equal to the synthesized netlist
lvs          pass, 587437 instances, 99054 nets and 475 ports
antenna      pass
clocks       pass, port skew 0.330 ns at the slow corner
slack        fail, setup -0.609 ns on 18 endpoints, pt_out -1.016 ns, hold -0.051 ns
             on 52 endpoints
electrical   fail, 38 slew and 59 capacitance pins at the slow corner, 13 scan_in
             ports without a buffer
===========  ==========================================================================

The slack and electrical misses are route-2's own. The slew and capacitance
reports list the same pins as route-2's sign-off run, and no miss lies on a
demodulator or grant path. On the extracted wires of the routed trial (the
flow's extraction, read in a process of its own) the worst demodulator
output is again demod_tdata[35]::

    0.001    2.967 ^ u_demod_tx/demod_tdata[35]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    0.363    3.330 ^ u_demod_tx/demod_tdata[35]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.630    3.960 ^ hold29566/X (sg13g2_dlygate4sd3_1)
    0.613    4.574 ^ output6291/X (sg13g2_buf_1)
    0.031    4.604 ^ eco_b_demod_tdata_35_30942/A (sg13g2_buf_4)
    0.413    5.018 ^ eco_b_demod_tdata_35_30942/X (sg13g2_buf_4)
    ...
    1.644   slack (MET)

Its launch clock is 0.129 ns after the mean arrival (2.838 ns), and the path
takes 2.052 ns of the 3.825 ns. The grant inputs meet setup by 1.99 ns, and
grant_data[6] misses hold by 0.01 ns, as on route-2.

Not run on the trial: the routed ECO with the present script, the function
group, drc, the layout group beyond antennas, the record, and the project's
own scan shift and reset checks.

On route-5 (eco-b)
------------------

``make eco-b`` at six threads on route-5's final database and SPEF (flow at
commit f2d3c1b), then sign-off on B's final database with every check but
mutants and DRC (``signoff run signoff/nbfe_b.toml --only ...``, out folder
revb-route5) and ``make checks-b``. The ECO moved the 67 pins into the
window, added one buffer at each, and the incremental routing ended with no
violation and no antenna violation::

    [INFO FLW-0971] cells added 67, moved 0, resized 0, removed 0, fill cells placed 0
    [INFO FLW-0971] cells added 103, moved 0, resized 0, removed 0, fill cells placed 489118
    PASS  frozen       6 of 6 items passed, 426 s
    output_setup/func/slow_1p08V_125C 1.491 ns (at least 0), u_demod_tx/demod_tlast$_DFFE_PN0P_/Q to demod_tlast
    SIGNOFF FAIL nbfe_b (not signed off): 26 passed; failed: slack, electrical; not run: mutants, drc, ...

The second count includes the antenna diodes of the routing. Sign-off's
frozen check counts 67 cells added, none moved, resized or removed, and 198
nets rerouted, against the limit of 1,000 cells. Every check run passed but
slack and electrical, whose misses are revision A's own: hold -0.022 ns on
the same 3 scan-data pins at the fast corner, and the same 2 slew and 5
capacitance pins of accumulator slice 0. The demodulator outputs meet B's
52% budget with +1.491 ns at the slow corner. The scan shift (12 chains),
the four-state reset check and TopMetal2 pass on B's layout. B was built on
route-5 before A's timing ECO, so it inherits A's misses; DRC was not run.

On route-5e (eco-b2) and B's whole sign-off (signoff-b)
--------------------------------------------------------

Revision B now starts from the database that A's sign-off passes:
ECO_B_START and ECO_B_SPEF default to route-5e's final database and SPEF,
and B's [frozen] start is route-5e. ``make eco-b`` at six threads (commit
acd4d10) moved the 67 pins into the window, added one sg13g2_buf_4 at each,
and the incremental routing ended with no violation after two rounds of
antenna repair (33 and 3 diodes)::

    [INFO FLW-0950] 67 demodulator pins from x 2124.96 to 2524.96 um, 6.0606060606060606 um apart
    [INFO FLW-0971] cells added 67, moved 0, resized 0, removed 0, fill cells placed 0
    [INFO FLW-0972] wires removed from 67 of 134 changed nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0971] cells added 103, moved 0, resized 0, removed 0, fill cells placed 488997

The figures were recorded by a run with ``--record`` (record-b). The whole
run with the release bars, ``signoff run signoff/nbfe_b.toml -j 8
--release`` at commit dd58112, took 21 minutes and passed::

    PASS  frozen       6 of 6 items passed, 386 s
    output_setup/func/slow_1p08V_125C 1.3303 ns (at least 0), u_demod_tx/demod_tlast$_DFFE_PN0P_/Q to demod_tlast
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  lvs          11 of 11 items passed, 1037 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

==================================  ==============  ==============
Figure (sign-off)                   eco-b           eco-b2
==================================  ==============  ==============
start                               route-5         route-5e
cells added, moved (frozen)         67, 0           67, 0
nets rerouted (frozen)              198             139
demodulator outputs, setup, slow    +1.491 ns       +1.330 ns
setup, func, slow                   +0.289 ns       +0.278 ns
worst hold, fast                    -0.022 ns       +0.029 ns
pins over slew / capacitance        2 / 5           0 / 0
DRC, mutants                        not run         pass
verdict                             FAIL            PASS
==================================  ==============  ==============

The demodulator outputs are 0.161 ns later than in eco-b. The cause of the
difference was not analysed. The worst of them, demod_tlast, meets B's 52%
budget by 1.330 ns. The
project's own checks on B's layout (``make checks-b``) pass: the floorplan
check in revision B's mode (the 67 demodulator pins in the window and no
other pin there, runs/floorplan_check.rst), the scan shift through all 12
chains, the four-state reset check and TopMetal2 (no shape, no TM2.bR
violation).

