Clock tree of release 1.1 (tree-1 to tree-7)
============================================

Release 1.1 adds 106 bank gates to the five unit gates, and its tree is
built from sg13g2_buf_8 (runs/power.rst). The tree builder puts every gate's
clock pin on the macro tree beside the SRAM clock pins and balances that
tree against the register tree. The figures below are read by
flow/report_tree.tcl right after the tree, at the slow corner with
placement wires. They run about 0.44 ns above sign-off's extracted figures:
1.0's tree reads 3.182 ns here against sign-off's 2.742 ns.

The flow sized the core from the synthesized area at 48% until commit
9249dd3, so the placements of tree-1 to tree-3 had a core of 2,475.84 x
1,651.86 um (1.1's smaller synthesized area) and not 1.0's 2,521.92 x
1,682.10 um. The die is locked to 1.0's, and the flow now keeps 1.0's core
(tree-4).

Tree-1 was the flow's tree stage on a first 1.1 placement (74 gates, before
the combiner's bank gates), with buffers every 100 um. Its registers arrive
at 3.438 ns on average, 0.26 ns later than 1.0's, and the bank-gated
registers latest (3.531 ns on average). Path reports show chains of up to
nine delay buffers ahead of late bank gates, so the builder balances a
gate's clock pin as if it were a register and the subtree behind the gate
comes on top. Six trial trees on that placement (scripts/cts_trial.tcl,
without the flow's macro clock moves and repair) compared the options:

=====  ==================================  =========  ========  ========  =========
Trial  Tree builder settings               clock mW   mean ns   max ns    port
                                           (typical)  (slow)    (slow)    spread ns
=====  ==================================  =========  ========  ========  =========
1.0    1.0's tree database (flow)          n/a        3.182     3.517     0.401
v1     buf_8, buffers every 100 um         31.4       3.455     3.902     0.419
v2     v1 and -balance_levels              31.4       3.455     3.902     0.419
v3     buf_16 tree, buf_8 leaves           42.6       3.370     3.753     0.402
v4     v1, macro clusters of 8 in 300 um   31.4       3.471     4.010     0.419
v5     v1, macro clusters of 4 in 150 um   31.9       3.721     4.180     0.419
v6     buf_8, buffers every 200 um         30.0       2.966     3.359     0.432
=====  ==================================  =========  ========  ========  =========

The clock power is the trial's report_power clock group with the default
activity, so it compares trees only. Tighter macro clusters lengthen the
tree and -balance_levels changes nothing. Fewer repeaters on the trunk (v6)
take 0.49 ns off the mean against v1 and leave it 0.22 ns under 1.0's. The
trial's own report lists 42 fanout violations, 16 of them on tree buffers:
the root buffer of a small gated net drives all its leaf clusters (see
tree-5 below). In v6 the bank gates lead
their registers by 0.40 to 0.81 ns and the unit gates by 0.74 to 1.41 ns,
and the gating checks have at least +1.31 ns after the tree.

Tree-2 was the flow's tree stage on the full 1.1 placement (111 gates) with
buffers every 100 um, before that setting changed: mean 3.682 ns, max
4.125 ns, port registers within 0.313 ns, gate leads 0.41 to 1.68 ns and
gating slack +0.817 ns. Its placement also showed that an ideal latency set
on a gate's clock pin reaches every register behind the gate, so the bank
was timed early with its gate (a recovery path into the FIR's product
register at -0.609 ns, with -1.700 ns of ideal network delay at its clock
pin). The constraints now set each gate's output pin back to zero latency,
and the early clocks are 1.5 ns for unit gates and 0.85 ns for bank gates,
rounded up from v6's largest leads. The flow's buffer spacing is 200 um.

Tree-3 is the flow's tree stage on the full 1.1 placement at commit
cb7e129, with buffers every 200 um. From its report::

    core_clk registers           9978  min  2.702  mean  3.068  max  3.376  spread  0.674 ns
    port registers                489  min  2.725  mean  2.920  max  3.119  spread  0.395 ns
    gate leads                    111  min  0.416  mean  0.584  max  1.410  spread  0.994 ns
    gate enables                      111, worst setup slack 1.522 ns

=============================  =========  =========  =========
Figure (slow, placement RC)    1.0        tree-2     tree-3
=============================  =========  =========  =========
mean register latency          3.182 ns   3.682 ns   3.068 ns
latest register                3.517 ns   4.125 ns   3.376 ns
port registers, mean           3.121 ns   3.554 ns   2.920 ns
port registers, spread         0.401 ns   0.313 ns   0.395 ns
bank gate leads                n/a        0.41-0.81  0.42-0.81
unit gate leads                0.81-1.95  0.75-1.68  0.75-1.41
gating setup after the tree    n/a        +0.817 ns  +1.522 ns
=============================  =========  =========  =========

The insertion delay is 0.11 ns shorter than 1.0's, the port registers
arrive 0.20 ns earlier with the same spread, and every lead lies within the
early clocks that the constraints give the gates before the tree (0.85 and
1.5 ns). The gating checks had +1.841 ns at placement with those early
clocks. After the tree, setup repair found no violation and hold repair
added 122 buffers.

Tree-4 is the flow's tree stage with 1.0's core restored (commit ef754f8),
buffers every 200 um. Its registers arrive at 3.091 ns on average and at
3.493 ns at the latest, but the port registers spread over 0.662 ns, and
the latest of them lie 0.46 ns after their mean. These are the DFE input
registers of u_dfe_rx, whose leaf buffers hang on one level-6 net of
350 fF, driven with a slew of 0.245 ns, which slows each leaf buffer to
0.45 ns. Four trial trees on tree-4's placement compared the remedies
(``from mean`` is the largest distance of a port register from the port
registers' mean; sign-off holds its own reading of it to 0.5 ns in a block
with macros):

=====  ======================================  ========  ========  =========
Trial  Tree builder settings                   mean ns   max ns    from mean
=====  ======================================  ========  ========  =========
t1     buffers every 200 um (as the flow)      3.084     3.490     0.463
t2     buffers every 150 um                    3.477     3.808     0.439
t3     every 200 um, clusters within 60 um     3.140     3.584     0.233
t4     every 200 um, branch buffers at 100 um  3.944     4.374     0.500
=====  ======================================  ========  ========  =========

Release 1.0's tree reads 3.182 ns mean, 3.517 ns latest and 0.221 ns from
the port mean the same way. Tighter leaf clusters (t3) bring the port
registers back to 1.0's figure and keep the mean 0.04 ns under 1.0's, so the
flow takes clusters of at most 60 um (CTS_CLUSTER_DIAMETER). The latest
register is 0.067 ns later than in 1.0.

Tree-5 is the flow's tree stage at commit 67297b9, with clusters of at most
60 um. From its report::

    core_clk registers           9978  min  2.823  mean  3.123  max  3.464  spread  0.641  from mean  0.341 ns
    port registers                489  min  2.872  mean  3.052  max  3.288  spread  0.416  from mean  0.236 ns
    gate leads                    111  min  0.419  mean  0.581  max  1.443  spread  1.024  from mean  0.862 ns
    gate enables                      111, worst setup slack 0.635 ns

=============================  =========  =========
Figure (slow, placement RC)    1.0        tree-5
=============================  =========  =========
mean register latency          3.182 ns   3.123 ns
latest register                3.517 ns   3.464 ns
port registers, mean           3.121 ns   3.052 ns
port registers, from mean      0.221 ns   0.236 ns
port registers, spread         0.401 ns   0.416 ns
bank gate leads                n/a        0.42-0.82
unit gate leads                0.81-1.95  0.72-1.44
gating setup, placement        n/a        +1.850 ns
gating setup, after the tree   n/a        +0.635 ns
=============================  =========  =========

Global routing of this database (grt-4, 8 minutes) left no overflow
(26.5% of the routing resource used, Metal2 44.5%, Metal3 41.6%), with
setup at +0.018 ns at the slow corner with the flow's layer values, no
failing endpoint, hold at +0.114 ns after 11 more buffers, and the gating
checks at +1.239 ns (the FIR output gate of channel 1).

The insertion delay is 0.06 ns shorter than 1.0's and the port registers'
latency and spread are within 0.07 and 0.015 ns of 1.0's. Every lead lies
within the early clocks of the constraints. After the tree, setup repair
found no violation and hold repair added 144 buffers, leaving -0.084 ns on a
scan-data input of accumulator 1 (buffer_addr[12]). The placement before
it (place-8) met setup at +0.217 ns at the slow corner.

Detailed routing of tree-5's database (route-6) ended with no violation,
but the final report listed 20 tree buffers over the Liberty's fanout limit
of eight, all roots of small gated nets (clkbuf_0 of the FIR delay lines
drives 32 leaf buffers, the mixer's sample gate 16). The tree builder gives
such a net one root buffer for all its leaf clusters. The trials on 1.0's
placement had none, because 1.0 had only the five unit gates with their
large trees. The flow now splits, right after the tree, the loads of every
clock driver over the limit into groups of at most eight neighbours, each
behind a new sg13g2_buf_8 at the group's centre (flow/clock_fanout.tcl). On
tree-5's database that split 20 nets behind 54 buffers and left none over
the limit. Route-6 was stopped in its timing ECO and the flow restarted at
the tree stage.

Tree-6 is the flow's tree stage at commit 660321f with the split, which
again put 54 buffers on 20 nets. It reads mean 3.116 ns, latest 3.464 ns,
port registers within 0.236 ns of their mean, gate leads 0.42 to 1.44 ns and
gating setup +0.635 ns. Hold repair added 139 buffers and left -0.084 ns on
a scan-data input of accumulator 1, for repair at global route. Global
routing of it (grt-5) left no overflow, setup at +0.020 ns and hold at
+0.119 ns at the slow corner, and the gating checks at +1.309 ns.

On the final database of route-7, with sign-off's slow-corner extraction
(flow/report_gates.tcl), the gate enables have at least +1.568 ns
(gates_signoff_11a.txt), against +1.149 ns on 1.0's five gates read the
same way.

=====================  ==========
Gating setup, slow     worst
=====================  ==========
placement (place-8)    +1.850 ns
after the tree         +0.635 ns
global route (grt-5)   +1.309 ns
sign-off extraction    +1.568 ns
=====================  ==========

Tree-7: buffers every 300 um
----------------------------

Sign-off read route-7's mean register latency at 2.786 ns at the slow
corner, 0.044 ns over 1.0's 2.742 ns (signoff-11a), although right after
the tree it had read 0.066 ns under 1.0's. Every register's clock path was
listed (scripts/clock_arrivals.tcl) on the databases of 1.0 and route-7 with
three kinds of wires: placement wires after the tree, global-route wires
after global routing, and sign-off's slow-corner extraction of the final
database. scripts/clock_arrivals.py summarizes the lists over the core
clock's registers (arrivals_tree7.txt; 1.0's lists were read with 1.0's
constraints, from a checkout of a5fb970). The summary stops with an error
on a line it cannot parse and on an empty list; both were tried::

    list         registers    mean  latest  ungated   gated  (ns, slow corner)
    1.0-tree          9640   3.182   3.517    3.107   3.218
    1.0-grt           9640   3.133   3.409    3.087   3.155
    1.0-signoff       9640   2.878   3.259    2.951   2.842
    r7-tree           9642   3.115   3.464    3.065   3.128
    r7-grt            9642   3.231   3.604    3.118   3.260
    r7-signoff        9642   2.924   3.387    2.980   2.909

The script's mean over the registers lies 0.137 ns above sign-off's own
figure on both databases, and its difference between them (+0.046 ns) is
sign-off's (+0.044 ns). Placement wires rank route-7's tree under 1.0's,
global-route wires rank it over 1.0's, as sign-off does: from placement
wires to sign-off the mean falls by 0.30 ns on 1.0 and by 0.19 ns on
route-7. Against 1.0, route-7's registers behind a gate arrive 0.067 ns
later and the others 0.029 ns later. On route-7 the clock of accumulator
0's write buffer passes fifteen sg13g2_buf_8 of about 0.10 ns each before
its bank gate.

Fewer trunk repeaters were tried on route-7's placement with the flow's
own tree and global-route stages in folders of their own, at four threads
where the flow runs eight, with only the buffer spacing changed (trials
d300 and d400; trial_d300.txt and trial_d400.txt are their tree reports)::

    list         registers    mean  latest  ungated   gated  (ns, slow corner)
    d300-tree         9642   2.744   3.086    2.693   2.757
    d300-grt          9642   2.857   3.156    2.732   2.889
    d400-tree         9642   2.688   3.168    2.760   2.670
    d400-grt          9642   2.826   3.284    2.856   2.818

=================================  ==========  ==========  ==========
Figure (slow)                      route-7     d300        d400
=================================  ==========  ==========  ==========
buffer spacing                     200 um      300 um      400 um
clock buffers from the builder     2,436       2,310       2,264
delay buffers for balance          163         141         137
hold buffers after the tree        139         5           672
mean latency, global-route wires   3.231 ns    2.857 ns    2.826 ns
latest register, global-route      3.604 ns    3.156 ns    3.284 ns
port registers, from mean (tree)   0.236 ns    0.300 ns    0.296 ns
bank gate leads (tree)             0.42-0.77   0.42-0.80   0.42-0.75
unit gate leads (tree)             0.72-1.44   0.72-1.26   0.72-1.25
gating setup after the tree        +0.635 ns   +0.605 ns   +0.565 ns
setup after global route           +0.020 ns   +0.029 ns   -0.149 ns
hold after global route            +0.119 ns   +0.102 ns   +0.150 ns
gating setup after global route    +1.309 ns   +1.517 ns   +1.503 ns
=================================  ==========  ==========  ==========

Every 400 um needs 672 hold buffers after the tree and 102 more at global
route, and leaves setup failing after global routing. Every 300 um shortens the mean
by 0.37 ns with global-route wires and the latest register by 0.45 ns,
leaves fewer buffers, and keeps every gate's lead within the early clocks
of the constraints (0.85 and 1.5 ns). The port registers spread a little
more about their mean (0.300 ns against 0.236 ns), within sign-off's
0.5 ns. The flow takes buffers every 300 um (flow/cts.mk, which only the
tree stage reads).

Route-8 is the flow at commit 2abda3b with buffers every 300 um. Its tree
stage gave the same tree report as trial d300, and its global routing the
same timing. Sign-off puts its mean latency at 2.432 ns against 1.0's
2.742 ns and route-7's 2.786 ns (signoff-12a, runs/signoff_1_1.rst), and
the lists read the same way give (arrivals_route8.txt, with the units)::

    list         registers    mean  latest  ungated   gated  (ns, slow corner)
    r7-signoff        9642   2.924   3.387    2.980   2.909
    r8-grt            9642   2.857   3.156    2.732   2.889
    r8-signoff        9642   2.551   3.015    2.595   2.540
    1.0-signoff       9640   2.878   3.259    2.951   2.842

Every unit's registers arrive earlier than in 1.0 and in route-7. The
gating checks have at least +1.215 ns with sign-off's slow-corner
extraction on route-8's final database and on revision B's
(gates_signoff_12a.txt, gates_signoff_12b.txt), against +1.568 ns on
route-7; the least is still the FIR output gate of channel 1.

runs/clock_tree holds the tree reports of 1.0 (tree_1_0.txt), v6
(trial_v6.txt), tree-2 (tree_1_1_spacing100.txt), tree-3 (tree_1_1.txt),
tree-4 (tree_4.txt), tree-5 (tree_5.txt), tree-6 (tree_6.txt), t3 (trial_t3.txt), d300 and d400 (trial_d300.txt, trial_d400.txt), the summaries of the clock arrival lists of tree-7 and route-8 (arrivals_tree7.txt, arrivals_route8.txt), and the gate enables at sign-off extraction of route-7 and route-8 (gates_signoff_11a.txt, gates_signoff_12a.txt, gates_signoff_12b.txt). The trial databases were not kept in the
repository.
