First clock tree (cts-1)
========================

A run of the flow's clock tree stage on the working tree after place-3, with
the tree built from core_clk's north pin (clusters of 8, buffers every
100 um), the constraints read again after the tree, and setup and hold
repair at the slow and fast corners with a hold margin of 0.05 ns. From the
stage's log::

    [INFO RSZ-0094] Found 15277 endpoints with setup violations.
    final | ... | -0.549 | -11.4 | -1565.8 | 5270 | u_ring_node/u_register_file/cfg_sym_word\[10\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 978 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1179 hold buffers.

============================  ==========  ==========
Figure                        place-3     cts-1
============================  ==========  ==========
setup WNS, slow corner        +0.008 ns   -0.549 ns
setup TNS, slow corner        0.000 ns    -1,566 ns
setup violating endpoints     0           5,270
hold buffers inserted         n/a         1,179
============================  ==========  ==========

The clock tree adds insertion delay that the ideal clocks of placement did
not have, and the register file runs on a gated clock whose branch the tree
builder balances only coarsely against the free branches. During setup repair the worst endpoints were SRAM inputs (B_ADDR of the
capture buffers, A_DIN of the repetition buffers, about -0.8 ns), which
suggests that the macro clock pins arrive late against their interface
registers, the opposite of the useful skew that review R11 asks for. Not yet done: reading the worst paths after
the tree per clock branch, the useful skew for the macros, and global and
detailed routing. This run is not from a committed state and its database
was not kept.

A later tree run (cts-2) on commit 497a6fe's RTL, with each SRAM clock pin
moved above the tree's buffer chain so that the macros are clocked about
1.2 ns ahead of their registers (review R11), ended at a setup WNS of
-0.359 ns and TNS of -2.01 ns on 12 endpoints, all on R0's read path, and
hold +0.049 ns at both corners with no violation (propagated clocks,
estimated wire parasitics).
Register clock latency is about 3 ns with a spread of about 0.6 ns, so the
port-register skew rule is not yet met or measured. Global routing of that
database keeps 33 overflows on pt_out over the east end of R0 and R1, and its
reroute after repair stops (GRT-0232), so routing, fill and GDS did not run.
