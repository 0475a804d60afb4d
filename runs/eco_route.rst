Incremental routing on the routed database (eco-2 to eco-4)
===========================================================

A change on the routed database is made by the ECO stage library
(eco/route_eco.tcl). It removes the fill, records every cell and the pins of
every signal net, starts an incremental global route, lets the caller change
the netlist, legalizes only new and resized cells with every other cell
locked, removes the wires of each net whose pins changed or moved, and routes
those nets again with the route stage's own settings (``-droute_end_iter
64``) and antenna loop. Fill, supply connections and the database follow.
The runs below were made on copies of route-2's databases at four threads,
and scripts/compare_wires.py compared each result with route-2's
6_final.odb.

Cause of the router's stop
--------------------------

The route-1 attempt extracted parasitics in the same OpenROAD process as its
reroute. Extraction rewrites every net's wire in driver order, as paths of
many points with branches, without changing its shapes. The detailed router
reads a database's wires back through its own parser, which takes such paths
wrongly. Where a path ends at a wire end without extension it stops::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(255.12, 246.12) end=(255.36, 246.54), layer Metal2 on net net2937
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2569.92, 951.3) end=(2569.44, 951.72), layer Metal4 on net pt_out[96]

The router writes those ends itself, at planar access points on SRAM and
port pins: 2,544 ends on 2,535 nets of route-2, with an extension of 0. No
stage after it changes them. With the ends rewritten as plain points moved
in by half the wire width, which draws the same shapes, the stop goes away
but the router still misreads the reordered wires and starts from 767,044
violations, as the route-1 attempt did with 318,991.

=======================================  ==============  ===============================  ==============================
Database (route-2 copy)                  Extended ends   Wires against 5_2_route.odb      Fresh ``detailed_route``
                                         (nets)
=======================================  ==============  ===============================  ==============================
5_2_route.odb                            2,544 (2,535)   n/a                              no stop, see below
5_3_fillcell.odb (= 5_route, 6_1_fill)   2,544 (2,535)   same, encoding too               not run
6_final.odb                              2,544 (2,535)   same, encoding too               no stop, 0 violations with the
                                                                                          clock rules detached
6_final.def read back                    2,544 (2,535)   not compared                     not run
5_2_route.odb after extraction           2,544 (2,535)   same shapes, 91,683 nets in      stops, DRT-1010 on 36 nets
                                                         driver order
as above, ends rewritten as points       0               same shapes                      767,044 violations
=======================================  ==============  ===============================  ==============================

The DRT-1010 lines of the extracted route-2 database name the same SRAM and
port nets as the route-1 attempt, 16 of them word for word. A call to
pin_access before detailed_route does not cause the stop.

Clock rules read back
---------------------

Read in a new process without any change, route-2's 5_2_route.odb shows 99
spacing violations (78 on Metal1, 21 on Metal2), all between a clock net and
a rail or a neighbour, under the clock nets' non-default rule (CTS_NDR_0 to
7, 0.36 and 0.42 um spacing where the layers need 0.18 and 0.21 um). The
route stage had finished with none. Clearing them, the router moved 42 nets,
34 of them clock nets. With the rule detached from the 56 clock nets, the
same run on 6_final.odb, whose wires are the same, starts and ends with 0
violations and leaves every net's shapes as they were (55 nets written in
another order).

Fix
---

No flow setting changes, since the route stage's databases are read back
correctly as they are. The ECO stage extracts parasitics in an OpenROAD process of its
own (flow/extract_corners.tcl) and reads the SPEF files. Before it routes,
the library refuses any database whose wires are in driver order (FLW-0960),
and it detaches the non-default rules of unchanged nets while the router
runs.

Trial
-----

eco/route_trial.tcl sizes five drivers one step up and puts a buffer
beside the driver of three more nets. By default it takes the nets with the
widest pin span, which all lie in the pass-through band (eco-2). With
``NBFE_TRIAL_SEED=1`` it takes a seeded sample of the same nets, spread over
the core (eco-3).

===========================================  ==================  ==================
Figure                                       eco-2               eco-3
===========================================  ==================  ==================
cells resized / added / moved                5 / 3 / 1           5 / 3 / 4
changed nets (of which new)                  16 (3)              22 (3)
router violations, first and last pass       106, 0              50, 0
antenna repair                               1 diode, routed     none needed
                                             again: 31, 0
antenna violations at the end                0                   0
unchanged nets with the same shapes          98,230              98,226
of which written in another order            56                  55
unchanged nets moved by the router           5                   3
farthest move from a changed net's wire      26.7 um             9.4 um
compare_wires, strict                        fails               fails
compare_wires ``--near 30``                  passes              passes
run time                                     27 min              14 min
===========================================  ==================  ==================

The moved nets are neighbours that the router pushed aside to clear shorts
with the new wires, for example u_combiner/u_dmrs/error[5] in eco-2, which
moved within 1.4 um of a new wire. The farthest,
u_fft/u_scheduler/remaining[23] in eco-2, moved 26.7 um from the nearest
changed wire, beside nets that had themselves moved. A strict comparison
therefore fails on every ECO that adds wires in a crowded area, and
``--near`` accepts a moved net only when every shape that it gained or lost
lies within the given distance of a changed net's new wires.

The comparison was seen to fail on a planted fault, route-2's 6_final.odb
with the wire of g_channel[0].u_channel/u_mixer/u_q_sine/_0230_ moved one
track east (tests/faults/moved_wire.tcl)::

    unchanged nets whose geometry differs 1
      g_channel\[0\].u_channel/u_mixer/u_q_sine/_0230_: metal 3.06 -> 3.06 um2, vias 3 -> 3
    FAIL

Timing ECO on route-2 (eco-4)
-----------------------------

flow/timing_eco.tcl was run on route-2's 6_final.odb through ORFS's run
target, between two runs of flow/extract_corners.tcl. Both extractions use
the platform's rules with the capacitance scaled by 1.12 (slow) and 0.88
(fast) and the functional constraints with scan_en free, as the flow's
repair times them, so the figures below are the stage's own and not
sign-off's. The repair worked with the flow's margins (0.0 ns setup, 0.05 ns
hold) and estimated the nets that it changed by wire load.

===========================================  ==================  ==================
Figure (stage's extraction)                  route-2             eco-4
===========================================  ==================  ==================
setup WNS, slow                              -1.083 ns           -0.435 ns
setup TNS                                    -4.802 ns           -1.715 ns
failing setup endpoints                      22                  12
hold WNS, fast                               -0.095 ns           +0.112 ns
failing hold endpoints                       60                  0
slew / capacitance / fanout pins over        38 / 59 / 6         6 / 31 / 0
cells resized / added / moved                n/a                 20 / 1,058 / 15
of the added, hold buffers / diodes          n/a                 1,009 / 20
design area (with macros)                    2,441,551 um2       2,458,425 um2
router violations, first and last pass       n/a                 3,719, 0
antenna violations at the end                0                   0
changed nets (of which new)                  n/a                 2,163 (1,038)
unchanged nets moved by the router           n/a                 369 (39 clock nets)
farthest move from a changed net's wire      n/a                 36.2 um
compare_wires ``--near 30``                  n/a                 fails (2 nets)
run time, repair and route                   n/a                 45 min
===========================================  ==================  ==================

The worst setup endpoints left are g_accumulator[0]'s forwarding adder
(buffer_data[126] at -0.44 ns) and two addresses of g_accumulator[1]'s RAM;
pt_out[91] and pt_out[69] now meet. The hold margin of 0.05 ns brought 1,161
endpoints into the repair, which is where most of the added cells come from.

Not checked
-----------

Sign-off was not run on eco-4 or on the trials, so their timing in the
scan mode and with sign-off's own extraction is not known. The trials'
timing was not measured. No GDS was written and no DRC other than the
router's own count was run. Detaching the clock rules lets a new wire pass a
clock net at the layer's spacing instead of the rule's, and lets the router
move clock wires, as it did on 39 clock nets in eco-4. The reason why the
route stage's own count missed the 99 clock-rule violations was not found.
Revision B's stage (eco/revision_b.tcl) sources the same library
(eco/route_eco.tcl), so its incremental routing also detaches the clock
rules of unchanged nets.
