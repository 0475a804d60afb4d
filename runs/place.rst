Placement on the designed floorplan (place-2)
=============================================

Commit 232fc51, ``make place place-report`` after ``make ci`` on a clean
clone, four threads. Scan flip-flops are in (replaced before the grid,
stitched after global placement), clock gates are in, derate is 5% and setup
uncertainty 0.26 ns, clocks ideal.

=============================  ===============
Figure                         Value
=============================  ===============
placed cells                   91,735
placed cell area               1,355,796 um2
macro area                     902,805 um2
core area                      4,176,785 um2
starting utilization           48.0%
placed utilization             54.1%
setup WNS, slow corner, func   -0.193 ns
setup TNS, slow corner, func   -0.316 ns
failing endpoints              3
scan chains                    11 of 870 or 871 flops, ring chain of 194 (place-3: 907 or 908)
=============================  ===============

The target before routing is WNS within 5% of the period (better than
-0.43 ns), which is met.

The three failing endpoints are bits 28 to 30 of a channel 1 mixer product.
The mixer registers its factors and its product but multiplies 16 by 16 bits
within one cycle, so the path is one long multiplier array::

    Startpoint: g_channel[1].u_channel/u_mixer/in_i[3]$_DFF_PN0_
    Endpoint:   g_channel[1].u_channel/u_mixer/product[29]$_DFF_PN0_/D
    g_channel[1].u_channel/u_mixer/product[29]$_DFF_PN0_/D   7.76   7.95   -0.19 (VIOLATED)

The first run of the flow timed test_mode and scan_en as free inputs with the
functional clocks, and its repair left WNS at -2.84 ns on the scan-enable and
reset fan-outs (3_resizer.rpt). The reset tree now meets with 1.19 ns of
recovery slack.

Fix and rerun (place-3, commit 497a6fe): each mixer multiplier now registers two
16x8 partial products and then their sum. The channel's latency grows by one
cycle and its outputs are unchanged.

=============================  ===========  ===========
Figure                         place-2      place-3
=============================  ===========  ===========
synthesized cells              77,343       78,591
die                            2,556x1,721  2,571x1,733
placed utilization             54.1%        54.2%
setup WNS, slow corner, func   -0.193 ns    +0.008 ns
setup TNS, slow corner, func   -0.316 ns    0.000 ns
failing endpoints              3            0
=============================  ===========  ===========

The worst endpoints of place-3 are the accumulator's write buffer
(g_accumulator[0].u_accumulator/buffer_data[126], +0.01 ns).

Open: clock
tree, global route (the first attempts overflow on Metal2 and Metal3, 830
gcells in total, where pt_out crosses R0 and R1), and everything after.

The floorplan check (scripts/check_floorplan.tcl, run by ``make ci``) passes
on the global placement of commit 681b066 and was seen to fail on a bad input:
the same database with R0 turned to R180 and left unfixed gives::

    FAIL: g_accumulator\[0\].u_accumulator/u_ram/u_sram is not fixed (PLACED)
    FAIL: repetition buffer R0 (g_accumulator\[0\].u_accumulator/u_ram/u_sram) is R180, not MX
    FAIL: g_accumulator\[0\].u_accumulator/u_ram/u_sram has no halo blockage
    check_floorplan: 3 failures
