Density and a stricter antenna reading of the final layouts
===========================================================

Sign-off's drc check leaves density out (its note: "density was not
checked"), and its antenna check judges the routed database with the LEF
antenna values. Two runs of the kit's own decks read the final GDS of both
revisions beyond that: the density rules, and a stricter copy of the kit's
antenna deck. Neither is a sign-off check, and neither changed the design.

Density (density-a, density-b)
------------------------------

``make density-report`` runs the kit's DRC runner with ``--density_only``
on each revision's final GDS (scripts/density_report.sh). It was run at
commit deb6136 on route-5e's GDS (build/flow/results/nbfe/eco/6_final.gds)
and on eco-b2's (build/eco_b/results/6_final.gds), two threads each, 14
minutes each. The kit's lines for revision A::

    Activ      Density % = 31.03%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.44%  [Min = 15.00%]
    Metal1     Density % = 26.46%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 13.91%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 17.18%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.44%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.17%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 16.27%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    Violated rules are : {'M4.j', 'M2Fil.h', 'TM1.c', 'TM2.c', 'M1.j',
    'M5Fil.h', 'AFil.g', 'M1Fil.h', 'M3.j', 'M2.j', 'M3Fil.h', 'M5.j', 'M4Fil.h'}

Revision B differs by at most 0.06 points on a layer (Metal2 13.97%,
Metal3 17.20%, Activ 31.04%) and fails the same 13 rules.

Diagnosis: every failing rule is a minimum, global (AFil.g, M1.j to M5.j,
TM1.c, TM2.c) or in 800 x 800 um windows (M1Fil.h in 3 windows, M2Fil.h to
M5Fil.h in 23 or 24). No maximum-density rule fails, globally or in a
window (AFil.g1, AFil.g3, M1.k to M5.k, M1Fil.k to M5Fil.k, TM1.d,
TM2.d, LBE.i), and Activ meets its minimum in every window (AFil.g2). The block carries no fill, and
TopMetal2 is left free for the chip by the specification, so these
minimums can be met only when chip integration fills the die and checks
density on the whole chip. Fill takes space only where the layout leaves
it, and no layer is over a maximum that fill could make worse. This stays an
open item of the hand-off (doc/integration.rst, Fill and density).

The script was seen to fail on a missing GDS and on an empty file (the
kit's run stops, and the script reports that it did not complete).

Density of release 1.1 (density-14a, density-14b)
-------------------------------------------------

scripts/density_report.sh ran at commit f18445a on route-8's GDS
(build/flow/results/nbfe/eco/6_final.gds) and eco-b4's, two threads each,
side by side in 16 minutes. Both GDS equal clean-5's. Revision A::

    Activ      Density % = 30.34%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.59%  [Min = 15.00%]
    Metal1     Density % = 25.73%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 13.41%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 16.72%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.21%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.18%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 16.27%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]

Revision B differs by at most 0.07 points (Metal2 13.48%). Each fails 14
minimum rules, the 13 of release 1.0 and AFil.g2, the minimum Activ in any
800 x 800 um window. The report's one AFil.g2 marker is the south-east
window::

    window_bbox_um    : (1771.840,0.000) - (2571.840,800.000)
    ratio_percent     : 24.765
    limit_percent     : 25.000 (min)
    area_gap_um2      : 1501.773

B's window holds 24.82%. Activ over the block fell from 31.03% in release
1.0 to 30.34%, with the hold multiplexers removed, and this window went
below its minimum by 0.24 points. The windows failing M1Fil.h rose from 3
to 4, and M2Fil.h to M5Fil.h fail in 24, 24, 23 and 24 windows as before.
No maximum rule fails. Activ fill at chip integration meets AFil.g2 as it
meets AFil.g, so the item stays with the fill in doc/integration.rst.

Stricter antenna reading (antenna-a, antenna-b)
-----------------------------------------------

The sign-off command's guide for this kit notes that the kit's antenna deck
credits a driver that only a higher metal joins, and gives a stricter copy
of the deck, made by three substitutions in its antenna.drc. The copy
evaluates each layer on the net as joined up to that layer, and sets the
ratio to 0 only where source or drain diffusion of more than 0.16 um2 is
joined there; the guide adds that a ratio up to 220 against the limit of 200
may stand. The copy was run with KLayout on route-5e's GDS (23 minutes, 5.3
GB) and on eco-b2's (24 minutes). Both report the same net, with its two
gates, under Ant.b (cumulative ratio of metal to gate area without a
protection diode, limit 200) on Metal4 and every layer above::

    polygon: (2149.155,1223.29;2149.155,1223.85;2149.285,1223.85;2149.285,1223.29)
    [#m2_ratio] 24.58  [#m3_ratio] 160.90  [#m4_ratio] 18.29  [#m5_ratio] 0
    [#sum_m1_m3] 186.38  [#sum_m1_m4] 204.67  [#sum_m1_tm2] 204.67  [#has_diode] 0

Both gates lie inside the SRAM of accumulator 1, 14 um north of the south
edge of its A_MEN pin, and their area, 0.20 um2, equals that pin's
ANTENNAGATEAREA in the SRAM's LEF (0.20085 um2). The net is that SRAM's
memory enable. Its route in the DEF is a Metal4 run of 28.6 um from a hold
delay cell (sg13g2_dlygate4sd3_1, ANTENNADIFFAREA 0.6772 um2) to the pin,
with stubs under 1 um on Metal2 and Metal3, so most of the Metal2 and
Metal3 in the ratio lies inside the SRAM between its pin and the gates. The
copy credits no diffusion on the net up to Metal4, although the driver
joins it through that Metal4 run; why it does not was not found.

The kit's own antenna deck, unchanged but for its script folder, was also
run on route-5e's GDS (run antkit-a, 37 minutes, 9.4 GB) and reported
no item, and sign-off's antenna check (OpenROAD's check_antennas with the
LEF values) passes the net.

Diagnosis: a cumulative ratio of 204.7, 2% above the kit's 200 and below
the 220 that the guide allows for this reading, on one SRAM input. It is
listed as a weakness of both layouts and not repaired: an antenna diode
beside the pin would change revision A's signed-off database and so
revision B's start.

Release 1.2 (density-16a, density-16b, antenna-16a, antenna-16b)
----------------------------------------------------------------

Both readings ran at commit 6d2601a in the main checkout on the final GDS of
flow-18 after its timing ECO (build/flow/results/nbfe/eco/6_final.gds) and
of eco-b-18 (build/eco_b/results/6_final.gds), the build of 447855c that
clean-8 reproduced byte for byte for revision A. ``make density-report
NUM_CORES=2`` took 22 minutes for both. Revision A::

    Activ      Density % = 30.34%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.60%  [Min = 15.00%]
    Metal1     Density % = 25.73%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 13.37%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 16.75%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.24%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.31%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 16.27%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]

Revision B differs by at most 0.07 points (Metal2 13.44%). Each fails the
same 14 minimum rules as release 1.1 (AFil.g, AFil.g2, M1.j to M5.j,
M1Fil.h to M5Fil.h, TM1.c, TM2.c) and no maximum rule. M1Fil.h fails in 3
windows of 800 um, M2Fil.h to M5Fil.h in 24, 23, 23 and 24, and the
south-east window holds 24.54% Activ in A and 24.59% in B against AFil.g2's
25%. The item stays
with the fill at chip integration (doc/integration.rst, Fill and density).

scripts/antenna_strict.sh took 19 minutes on A's GDS and 18 on B's, one
after the other. Each reports one net, with its two gate polygons, under
Ant.b on Metal2 and every layer above (runs/antenna_1_2/a_summary.txt,
b_summary.txt)::

    polygon: (1543.82,1628.17;1543.82,1628.59;1543.95,1628.59;1543.95,1628.17)
    [#m1_ratio] 3.87  [#v1_ratio] 0.33  [#m2_ratio] 197.63  [#m3_ratio] 0
    [#sum_m1_m2] 201.49  [#has_diode] 0

The gates are the input of the hold delay cell hold25806
(sg13g2_dlygate4sd3_1), the only load of the input port grant_data[15]. The
port's pin is on Metal2 at the north edge (1541.66, 1731.5), and the net
runs about 104 um down Metal2 to the cell, with no diffusion on the net
inside the block, since its driver is outside. Sign-off's antenna check
(the LEF values, check_antennas) passes the net, and so did the flow's
antenna repair, which placed no diode there. Release 1.1's layouts had no
marker in this reading (antenna-12a, antenna-12b).

Diagnosis: a cumulative ratio of 201.49, 0.7% above the kit's 200 and below
the 220 that the sign-off command's guide allows for this reading, on one
input port of both revisions. It is listed as a weakness of release 1.2 and
not repaired, since a diode would change the database that the release runs
sign off. The repair, for a later build: an sg13g2_antennanp at the delay
cell's input, or the input's first cell placed nearer its pin. Chip
integration meets it too if the port's driver joins the net through Metal2
and the layers below, so that its diffusion is on the net when Metal2 is
etched.
