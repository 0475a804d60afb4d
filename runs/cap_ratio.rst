Extracted against estimated wire capacitance
============================================

The repair after global routing estimates each net's wire capacitance from
its length per layer and the platform's capacitance per um (the table in
flow/global_route.tcl, equal to the platform's setRC.tcl for Metal2 to
Metal5). For setup and slew it counted 1.5 times that figure on every signal
layer from route-2 until route-5. This record compares the estimate with the
extraction on two routed layouts: route-2 (commit 86349c7, R0 and R1 at mid-height on the east edge)
and route-3 (north-east floorplan, placed and globally routed at commit
f2642c9, routed by the flow's stages in build/flow-r3).

Method
------

scripts/cap_ratio.tcl was run as ``openroad -exit -no_splash -threads 1
scripts/cap_ratio.tcl`` with NBFE_CAP_ODB and NBFE_CAP_SPEF set to the run's
6_final.odb and 6_final.spef, the two layouts side by side. For every signal net with a wire it adds up
the routed length per layer from the database's wire (path segments only,
so vias and patches count no length) and takes the estimate as the sum of
length times the layer's capacitance per um. Metal1 uses the platform's
token value of 1e-10 pF/um. The per-layer sums equal the detailed router's
totals to within 1 um (route-2 Metal2: 1,051,031 um against 1,051,030 um in
its routing log). The extracted figure is the net's total on its ``*D_NET``
line.

The SPEF is written by the flow's final report step with OpenRCX. That step
defines a single process corner (X, model 0 of the platform's extraction
rules, which hold only that one model) and the same file is read for every
timing corner. The extraction is therefore nominal and not a slow-corner
extraction, and the ratios below are nominal against nominal. The file
declares ``PIN_CAP NONE``, and the script checks on every net that the total
equals the sum of its ground and coupling capacitances, so no library pin
load is contained in it. A file with pin capacitance is refused.

The critical nets are those on the 100 worst setup endpoints of the
functional constraints with scan held off (nbfe_func.sdc, propagated clocks,
slow libraries, the same SPEF). With the flow's own constraints (6_final.sdc),
which leave scan_en free, the 100 worst endpoints of route-3 are all on the
scan enable tree.

Results
-------

Ratio is the extracted total over the estimate for the group, and "by
length" is the mean of the nets' ratios weighted by their length. A net is
dominant on a layer with more than 70% of its length there.

====================  ======  ========  =========  ======  ========  =========
Layout                route-2                      route-3
--------------------  ---------------------------  ---------------------------
group                 nets    ratio     by length  nets    ratio     by length
====================  ======  ========  =========  ======  ========  =========
all                   98,245  1.062     1.138      97,921  1.104     1.241
dominant Metal2       30,081  0.829     0.829      30,493  0.813     0.813
dominant Metal3       25,861  0.906     0.906      26,482  0.894     0.894
dominant Metal4       1,460   0.892     0.893      1,680   0.864     0.866
dominant Metal5       1,757   1.847     1.858      1,814   2.163     2.183
mixed                 39,086  1.026     1.061      37,452  0.934     0.950
under 100 um          88,739  0.910     0.914      88,203  0.894     0.899
100 to 500 um         8,018   1.013     1.079      8,153   0.953     1.001
500 to 1000 um        883     1.311     1.423      884     1.241     1.377
over 1000 um          605     1.435     1.493      681     1.930     2.046
200 longest           200     1.505     1.552      200     2.242     2.274
critical              479     1.537     1.668      885     1.267     1.441
====================  ======  ========  =========  ======  ========  =========

Over all nets of 500 um and longer the length-weighted ratio is 1.46 on
route-2 and 1.81 on route-3 (1.38 and 1.64 as total over total). The worst
setup slack behind the critical set is -0.647 ns on route-2 and +0.994 ns on
route-3 with this SPEF and the slow libraries.

=======  ================  ================  ===================
Layer    route-2 length    route-3 length    estimate per um
=======  ================  ================  ===================
Metal2   1,051,031 um      1,054,293 um      0.169 fF
Metal3   1,685,889 um      1,693,431 um      0.183 fF
Metal4   827,291 um        739,653 um        0.166 fF
Metal5   1,191,390 um      1,450,698 um      0.086 fF
=======  ================  ================  ===================

Every excess sits on Metal5. Nets on Metal2 to Metal4 extract 10 to 20%
below the estimate on both layouts, and nets on Metal5 extract 1.85 and 2.16
times above it. The platform's extraction rules give Metal5 at minimum
spacing nearly the same capacitance as Metal3, while its per-um value is
half of Metal3's. The long nets' ratio follows their share of Metal5, which
grew from route-2 to route-3 (Metal5 length +22%, Metal5-dominant length
from 741 mm to 1,258 mm), so a single scale taken from one layout does not
carry to the next. A least-squares fit of one scale per layer to the nets of
500 um and longer gives Metal5 2.14 and 2.43 and Metal2 to Metal4 between
0.66 and 0.96. The fit is only indicative, because the layers of a net are
correlated.

Setup scale
-----------

The scale should be set per layer: 1.0 on Metal2, Metal3 and Metal4 and 2.4
on Metal5. The script's trial column (NBFE_CAP_TRIAL) gives the extracted
total over the scaled estimate:

====================  ================  ================  ================  ================
Group                 route-2, 1.5      route-2, per      route-3, 1.5      route-3, per
                      on all layers     layer             on all layers     layer
====================  ================  ================  ================  ================
dominant Metal2       0.553             0.829             0.542             0.813
dominant Metal3       0.604             0.904             0.596             0.893
dominant Metal4       0.595             0.870             0.576             0.849
dominant Metal5       1.231             0.864             1.442             0.969
under 100 um          0.607             0.901             0.596             0.887
500 to 1000 um        0.874             0.863             0.827             0.866
over 1000 um          0.957             0.897             1.286             0.965
200 longest           1.003             0.917             1.495             1.010
critical              1.025             0.970             0.845             0.948
====================  ================  ================  ================  ================

The nets over 1000 um and the 200 longest are where the estimate matters
most, because their wire load dominates their delay. On route-3 their
extraction exceeds the flat 1.5 estimate by 29% and 50%, while the nets under
100 um are estimated 1.7 times too high. Route-3's critical set itself holds
mostly short nets (45 um on average) and is estimated high by both scales.
With the per-layer scale every group of both layouts lies between 0.81 and
1.01, and the longest nets of route-3 match. Metal2 to Metal4 are left at
the platform's values rather than lowered, which keeps 10 to 20% of margin
on them. If one value must stay on all four layers, it is 1.8 for route-3
(the length-weighted ratio on nets of 500 um and longer), though that
doubles the over-count on the short nets. Hold repair keeps the platform's
values as before.

Checks and open items
---------------------

The script exits with a failure when the database or SPEF cannot be read,
when a ``*CAP`` line does not parse, when a net's capacitances do not add up
to its total, when the file ends inside a net, when more than 0.1% of the
routed nets (at least 5) are missing from the SPEF, or when no net is
measured. It failed as intended on these inputs:

==========================================  ==============================================================
Input                                       Result
==========================================  ==============================================================
route-2 SPEF cut at 60 MB, inside a net     ``FAIL: ... line 2296525: unparsed capacitance line``
route-2 SPEF cut after its 90,000th net     ``FAIL: 8245 routed nets are missing from the SPEF, more than 98``
route-3 SPEF cut at 2,000,000 lines         ``FAIL: 57526 routed nets are missing from the SPEF, more than 97``
database path that does not exist           ``FAIL: cannot read .../nothere.odb``
NBFE_CAP_SPEF not set                       ``FAIL: NBFE_CAP_SPEF is not set``
route-2 database cut at 50 MB               OpenROAD crashes in read_db (exit 139), no report
==========================================  ==============================================================

The following were not measured:

- The repair estimates from the global route's guides, while this record
  uses the detailed route's lengths. The detours that the detailed router
  adds around the SRAMs are not part of these ratios.
- Via capacitance is in the extraction but not in the estimate, which adds
  to the ratio of short nets.
- Clock nets are counted with the signal nets.
- The timing ECO tried on route-1 took sign-off's slow corner as 1.12 times
  the nominal extraction. That factor is not verified here and is not in the
  proposed scale.
- The critical set of route-2 uses the present functional constraints, not
  those of commit 86349c7.
- The per-layer scale was first used in route-5, where sign-off's setup
  passed at +0.288 ns (Repetition buffers in the north-east corner,
  route-5). This record does not measure route-5's ratios.
