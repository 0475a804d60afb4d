Hand-off views of route-2 and of the revision B trial
=====================================================

Revision A's views were built from route-2's final database and GDS
(6_final.odb and 6_final.gds of commit 86349c7) with ``make views-a``, with
VIEWS_A_ODB and VIEWS_A_GDS pointing at a copy of those files and
NUM_CORES=4. Revision B's views were built the same way with ``make
views-b`` from the routed ECO trial on route-2 (runs/revision_b.rst), which
is not revision B's real start. Each build of five sessions (three corners
and two modes) took about 4 minutes. Neither database is signed off, so
these views are not for release.

Each corner's SPEF carries the nominal extraction with the capacitance
scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast). For revision B the
totals equal the wire capacitance that sign-off reported for the same
database (run revb-trial):

=========  ===================  ===================  ==========================
Corner     A, pF                B, pF                B, sign-off's figure, pF
=========  ===================  ===================  ==========================
slow       863.0                869.9                869.94
typ        770.6                776.7                776.73
fast       678.1                683.5                683.53
=========  ===================  ===================  ==========================

With one corner loaded in each session, the unloaded clock-to-output falls
with the corner. The arcs count from the clock pins, so the core_clk
outputs carry the block's insertion delay. demod_tvalid is later in
revision B by its longer route and the pin buffer.

================  ==========================  ==========================
Output            A slow, typ, fast (ns)      B slow, typ, fast (ns)
================  ==========================  ==========================
demod_tvalid      3.690, 2.356, 1.635         4.457, 2.804, 1.902
pt_out[0]         3.255, 2.087, 1.448         3.255, 2.086, 1.448
grant_ready       3.108, 1.990, 1.382         3.108, 1.990, 1.382
ring_out_valid    0.979, 0.614, 0.407         0.979, 0.614, 0.407
================  ==========================  ==========================

View check
----------

Revision A's check was run with ``make check-views-a``, with VIEWS_A_REPORT
set to the report of route-2's sign-off run that read both its database and
its GDS (build/signoff/route2b, verdict FAIL)::

    sources: sign-off judged build/flow/results/nbfe/6_final.odb and build/flow/results/nbfe/6_final.gds, verdict FAIL
    LEF: 473 signal pins on their edges, outline 2570.88 x 1732.5 um
    Liberty: grant_data[23] drives nothing, so it has no arc
    slow Liberty: 473 ports, 717 arcs of the constrained ports
    Liberty: 217 output arcs in corner order checked
    PASS

Revision B's views passed every part of the check but their sources.
Sign-off records hashes only for files inside the project, and the trial's
database and GDS lie outside it, so the check could not tie the views to
the trial's sign-off runs and failed on them::

    error: sources: build/signoff/revb-trial2/report.json records no hash for .../routed3/results/6_final.odb
    error: sources: build/signoff/revb-trial2/report.json records no hash for .../routed3/results/6_final.gds

Run with the other revision's pin plan, the check failed on each of the 67
demodulator pins of either revision's LEF (``demod_tdata[0] ... lies on
east, expected south`` for A's, ``lies on south, expected east`` for B's).

``make check-views-self-test``, with the same report as revision A's check,
copies revision A's views and damages one file at a time. Each damaged copy
failed for the planted reason and the untouched copy passed::

    ok   clean                    passes
    ok   lef_pin_removed          fails: LEF: pt_in[7] is missing
    ok   lef_pin_moved            fails: LEF: scan_en at (1461.5, 1731.5, 1461.7, 1732.5) lies on north, expected south
    ok   liberty_arcs_removed     fails: fast Liberty: grant_valid has no setup_rising arc to core_clk
    ok   fast_model_from_slow     fails: Liberty: clock-to-output of demod_tdata[0] from core_clk does not fall from slow to typical to fast (3.12942, 2.01006, 3.12942 ns)
    ok   fast_spef_from_slow      fails: SPEF: the total capacitance does not fall from the slow to the typical to the fast corner
    ok   source_hash              fails: sources: typ.txt comes from ... (000000000000), not from the odb that sign-off judged (0bd4ddcda633)
    PASS

The check on the copy with scan_en moved to the north edge, run alone,
printed FAIL and returned 1.

Not checked
-----------

The check does not compare the models' figures with sign-off's timing, and
it reads the GDS only for its hash. The models list VDD and VSS as plain
inputs without arcs, as OpenROAD writes them.
