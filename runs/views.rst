Hand-off views of both revisions
================================

The views were built with ``make views-a`` and ``make views-b`` at four
threads from the databases and GDS that the two whole sign-off runs passed:
revision A from route-5e (build/flow/results/nbfe/eco/6_final, run
signoff-a) and revision B from its ECO on route-5e (build/eco_b/results/6_final,
run signoff-b). Each build of five OpenROAD runs (three corners and two
modes) took about 4 minutes. ``make check-views-a`` and ``make
check-views-b`` then read each revision's sign-off report::

    revision A views in build/views/a
      sources: sign-off judged build/flow/results/nbfe/eco/6_final.odb and build/flow/results/nbfe/eco/6_final.gds, verdict PASS
      LEF: VDD on TopMetal1, 35 north-south straps, 2 other shapes
      LEF: VSS on TopMetal1, 36 north-south straps, 0 other shapes
      LEF: 473 signal pins on their edges, outline 2571.84 x 1732.5 um
      Liberty: grant_data[23] drives nothing, so it has no arc
      slow Liberty: 473 ports, 717 arcs of the constrained ports
      Liberty: 217 output arcs in corner order checked
      slow SPEF: 100143 nets, 906.8 pF
      func SDC: core_clk 8.51 ns, ring_clk 40.0 ns
      scan SDC: core_clk 40.0 ns, ring_clk 40.0 ns
    PASS

    revision B views in build/views/b
      sources: sign-off judged build/eco_b/results/6_final.odb and build/eco_b/results/6_final.gds, verdict PASS
      LEF: 473 signal pins on their edges, outline 2571.84 x 1732.5 um
      slow SPEF: 100210 nets, 909.2 pF
    PASS

Each corner's SPEF carries the nominal extraction with the capacitance
scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast). The totals equal the
wire capacitance that sign-off reported for the same databases:

=========  ==========  ==========  ===================================
Corner     A, pF       B, pF       sign-off, A and B, pF
=========  ==========  ==========  ===================================
slow       906.8       909.2       906.75, 909.23
typ        809.6       811.8       809.60, 811.81
fast       712.4       714.4       712.45, 714.40
=========  ==========  ==========  ===================================

With one corner loaded in each run, the unloaded clock-to-output falls with
the corner. The arcs count from the clock pins, so the core_clk outputs
carry the block's insertion delay (2.742 ns at the slow corner, run
signoff-a). demod_tvalid is later in revision B by its longer route to the
south window and the pin buffer.

================  ==========================  ==========================
Output            A slow, typ, fast (ns)      B slow, typ, fast (ns)
================  ==========================  ==========================
demod_tvalid      3.977, 2.509, 1.712         4.508, 2.816, 1.894
pt_out[0]         3.855, 2.406, 1.623         3.855, 2.406, 1.623
grant_ready       3.692, 2.356, 1.632         3.692, 2.356, 1.632
ring_out_valid    1.025, 0.655, 0.451         1.025, 0.655, 0.451
================  ==========================  ==========================

Self-test
---------

``make check-views-self-test``, with signoff-a's report, copies revision
A's views and damages one file at a time. Each damaged copy failed for the
planted reason and the untouched copy passed::

    ok   clean                    passes
    ok   lef_pin_removed          fails: LEF: pt_in[7] is missing
    ok   lef_pin_moved            fails: LEF: scan_en at (1461.5, 1731.5, 1461.7, 1732.5) lies on north, expected south
    ok   liberty_arcs_removed     fails: fast Liberty: grant_valid has no setup_rising arc to core_clk
    ok   fast_model_from_slow     fails: Liberty: clock-to-output of demod_tdata[0] from core_clk does not fall from slow to typical to fast (3.07193, 1.96374, 3.07193 ns)
    ok   fast_spef_from_slow      fails: SPEF: the total capacitance does not fall from the slow to the typical to the fast corner
    ok   source_hash              fails: sources: typ.txt comes from build/flow/results/nbfe/eco/6_final.odb (000000000000), not from the odb that sign-off judged (5e119d17e062)
    PASS

On the earlier views of route-2, run with the other revision's pin plan,
the check failed on each of the 67 demodulator pins of either revision's LEF
(``demod_tdata[0] ... lies on east, expected south`` for A's, ``lies on
south, expected east`` for B's). That case was not run again on route-5e.

Not checked
-----------

The check does not compare the models' figures with sign-off's timing, and
it reads the GDS only for its hash. The models list VDD and VSS as plain
inputs without arcs, as OpenROAD writes them. The views were not read into
a chip-level flow.

Release 1.1 views (views-5)
---------------------------

``make views`` on route-8's final database and on eco-b4's (commit
2abda3b's flow), beside the record run of revision B, built both revisions'
views in 8 minutes, and the view check passed on each with the same
counts as 1.0's: 473 ports and 717 arcs at each corner, 217 output arcs in
corner order, the LEF pins on their edges and the SPEF capacitance falling
from slow (843.8 pF for A, 846.3 pF for B) to typical to fast. The check
names the verdict of the sign-off run that judged each database, and both
were SIGNOFF FAIL (signoff-12a and signoff-12b: record and mutants), so
these views come from databases that are not signed off.

Release 1.1 views from clean-5 (views-6)
----------------------------------------

``make views`` in clean-5's checkout of commit bf13394, after its ``make
signoff``, built both revisions' views in 9 minutes 18 seconds, and the view
check passed on each with the counts of views-5. The check names the
verdict of the run that judged each database, now SIGNOFF PASS for both
(clean-5), so these are views of signed-off databases.

Release 1.1.1 views from clean-7 (views-7)
------------------------------------------

``make views`` in clean-7's checkout of commit 17d85bc, after its ``make
signoff``, built both revisions' views in 6 minutes 19 seconds, and the view
check passed on each with the counts of views-5 and views-6: 473 ports and
717 arcs at each corner, 217 output arcs in corner order, the LEF pins on
their edges and the SPEF capacitance falling from slow (843.8 pF for A,
846.3 pF for B) to typical to fast. The check names the verdict of the run
that judged each database, SIGNOFF PASS for both (clean-7), so these are
views of signed-off databases.

Release 1.2 views on the working build (views-8)
------------------------------------------------

``make views`` on the working build of commit 447855c built both
revisions' views, with the view check pointed at the reports of record-18a
and record-18b (``VIEWS_A_REPORT``, ``VIEWS_B_REPORT``), which judged the
same databases with SIGNOFF PASS. The check passed on each: 473 ports and
717 arcs at each corner, 217 output arcs in corner order, the LEF pins on
their edges, the SPEF capacitance falling from slow (853.9 pF for A,
857.0 pF for B) to typical to fast, and the functional constraints at
core_clk 8.138 ns. They were built before the clean ``make signoff`` of
1.2; the release's views are views-9, below.

Release 1.2 views (views-9)
---------------------------

``make views-a views-b NUM_CORES=1`` in clean-9's checkout at commit 6d2601a
built both revisions' views from clean-9's databases in 7 minutes, beside
release-16b, and ``make check-views`` then read clean-9's own sign-off
reports (SIGNOFF PASS nbfe and nbfe_b). The check passed on each::

    revision A views in build/views/a
      sources: sign-off judged build/flow/results/nbfe/eco/6_final.odb and build/flow/results/nbfe/eco/6_final.gds, verdict PASS
      LEF: 473 signal pins on their edges, outline 2571.84 x 1732.5 um
      slow Liberty: 473 ports, 717 arcs of the constrained ports
      Liberty: 217 output arcs in corner order checked
      slow SPEF: 90937 nets, 853.9 pF
      typ SPEF: 90937 nets, 762.4 pF
      fast SPEF: 90937 nets, 670.9 pF
      func SDC: core_clk 8.138 ns, ring_clk 40.0 ns
      scan SDC: core_clk 40.0 ns, ring_clk 40.0 ns
    PASS

    revision B views in build/views/b
      sources: sign-off judged build/eco_b/results/6_final.odb and build/eco_b/results/6_final.gds, verdict PASS
      slow SPEF: 91004 nets, 857.0 pF
      func SDC: core_clk 8.138 ns, ring_clk 40.0 ns
    PASS

The counts and capacitances equal views-8's, as the databases are the same.
These are the views of release 1.2.
