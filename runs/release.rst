make signoff from a clean checkout
==================================

Each flow stage now runs at the thread count that built route-5e (six for
synthesis to placement, eight for the clock tree to the final report, six
for the ECOs), whatever NUM_CORES says, because a stage repeats exactly only
at a fixed count. A checkout of commit 30de4c2 with an empty build folder
was built with ``make eco-b``, and its databases were compared with those of
route-5 and route-5e, and then eco-b2:

=========================  ==============================================
Stage result               Against route-5e
=========================  ==============================================
1_synth.v, 1_synth.odb     byte for byte equal
2_floorplan.odb            byte for byte equal
3_3_place_gp.odb           byte for byte equal
3_place.odb                byte for byte equal
4_cts.odb                  byte for byte equal
5_1_grt.odb                differs in the file, equal as DEF (write_def)
6_final.def, 6_final.v     byte for byte equal
6_final.spef               equal but for the date line
6_final.gds                equal but for the dates (scripts/same_layout.py)
eco/6_final.def, .v        byte for byte equal
eco/6_final.spef           equal but for the date line
eco/6_final.gds            equal but for the dates
B's 6_final.def, .v        byte for byte equal to eco-b2's
B's 6_final.spef, .gds     equal to eco-b2's but for the dates
=========================  ==============================================

That build (run clean-1) took 2 hours 17 minutes at a lower priority beside
other runs. Every database that signoff-a and signoff-b judged was therefore
rebuilt unchanged from committed files.

scripts/same_layout.py hashes every GDS record with the dates of the
library and of each structure left out. It reported DIFFER on revision A's
and B's GDS, and on a copy of route-5's GDS with one coordinate changed by
one unit, and stopped with an error on a copy cut short.

make signoff (clean-2)
----------------------

``make signoff`` was started in a second clean checkout of commit 5877ed4
with an empty build folder. The flow to GDS and the timing ECO took 1 hour
46 minutes, and revision A's whole ``signoff run signoff/nbfe.toml``
started at 20:22. Without ``--release``, sign-off's drc also runs the kit's
extra rules, which the release bar leaves out above 10,000 cells. The run
took 2 hours 41 minutes, nearly all of it in drc, and passed::

    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        39 of 39 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  lvs          11 of 11 items passed, 872 s
    PASS  drc          3 of 3 items passed, 9671 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff-a. ``make checks`` followed in the same
target and passed: the floorplan check, TopMetal2, the scan shift (12
passed, 0 failed) and the four-state reset check (4 passed, 0 failed).

Revision B's part of the target (``make eco-b``, its whole sign-off with
the extra rules and ``make checks-b``) had just started when the run was
stopped, because a second run of the extra rules (about 2 hours 40
minutes) would not have ended in the time left. The whole target therefore
takes about 7 hours. On revision B the extra rules have not been run; its
release run (signoff-b) passed without them, as the release bar allows.

Release runs at the release commit (release-a, release-b)
---------------------------------------------------------

``signoff run signoff/nbfe.toml -j 4 --release`` and ``signoff run
signoff/nbfe_b.toml -j 4 --release`` ran side by side at commit deb6136 on
route-5e and eco-b2, the databases that clean-1 showed to be rebuilt
unchanged. No file that sign-off reads had changed since signoff-a and
signoff-b, and every figure equals theirs::

    PASS  drc          3 of 3 items passed, 1265 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2053 s
    figures: ... setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1541 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

They took 34 and 36 minutes. In release-b, cells_added is 67 and
cells_moved 0, as in signoff-b.

make signoff with the two sign-off runs side by side (clean-3)
--------------------------------------------------------------

At commit deb6136 ``make signoff`` ran revision B's ECO and whole sign-off
beside revision A's whole sign-off, each on 7 cores, to bring the target
from about 7 hours to about 5.5. It was started in a clean checkout with an
empty build folder at 23:18. The flow to GDS and the timing ECO took 1 hour
51 minutes; A's sign-off started at 01:09 and ``make eco-b`` beside it.
The ECO ended at about 01:46 and B's sign-off started. At 01:54, with A's
run in drc (six KLayout jobs of 2 to 5 GB each beside its own 9 GB), the
kernel ended B's run for want of memory::

    Out of memory: Killed process 16781 (python3) total-vm:15738628kB, anon-rss:11102308kB
    /bin/bash: line 4: 16781 Killed                  signoff run signoff/nbfe_b.toml -j 7

By then every check of A's run but drc had passed (29 of them, mutants the
last at 1,433 s), and its drc was on the kit's extra rules. A's run was
then stopped, because its database is the one that clean-2 had signed off
with the extra rules (see below) and a second whole run takes the machine
for 2 hours 40 minutes; B's whole sign-off was started alone on the
database that the target had built. ``make checks`` and ``make checks-b``
ran in the target and passed: both floorplan checks (B in its own mode),
TopMetal2 with no shape, the scan shift (12 passed, 0 failed) and the
four-state reset check (4 passed, 0 failed) on each revision. The target
ended with exit status 2 after 2 hours 41 minutes.

Every database of the target equals the main build's: 3_place.odb,
4_cts.odb, the ECO's 6_final.def and .v and B's 6_final.def and .v byte for
byte, and both final GDS by scripts/same_layout.py (SAME). The Makefile now
runs only the ECO beside A's sign-off, as clean-3 did without trouble, and
the two sign-off runs one after the other, so that the target takes about
7.5 hours.

B's whole sign-off on the target's database (run clean-3b), with the kit's
extra rules, started alone at 01:56 on 7 cores. Stopping the killed run's
parent had left one of its KLayout jobs (extra4) running; it was found and
ended at 03:53. At 04:50 every check of clean-3b but drc had passed
(frozen among them, with the 67 pin changes that it allows), and drc had
finished every rule set but extra4 with no item in any report. The run
ended at 05:10 after 3 hours 14 minutes and passed::

    PASS  frozen       6 of 6 items passed, 319 s
            note: pins: frozen.except allows 67 changes
    PASS  drc          3 of 3 items passed, 11616 s
            note: density was not checked
    figures: ... setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal release-b's (cells_added 67, cells_moved 0, port skew
0.192 ns, IR drop 0.058%, 107.96 mW). So the kit's extra DRC rules pass on
revision B as on A (clean-2), and each part of ``make signoff`` has passed
from a clean checkout on the same databases, though not yet in one run of
the target.

One make signoff gives both verdicts (clean-4)
----------------------------------------------

Without ``--release``, sign-off's drc runs the kit's extra rules on a
design of over 10,000 cells, and they set the length of each run: in
clean-3b the extra4 rule set ran 3 hours 5 minutes on one core and extra0
1 hour 53 minutes, while every other check had ended within 25 minutes.
Run one after the other, A's and B's whole runs therefore took about 6
hours, and side by side they do not fit in the machine's 48 GB: the KLayout
logs of clean-3b give the jobs' peak memory as 5.6 GB (extra0), 3.9 GB
(front), 3.6 GB (extra5), 3.3 GB (extra4) and 1.8 to 3.2 GB for the
others, beside 9 to 11 GB for each run's own process. Commit 209489f sets
``decks.extra_rules = false`` in signoff/nbfe_design.toml, so that
``make signoff`` applies the rule set of a release run, and adds ``make
drc-extra``, which runs sign-off's drc alone with the extra rules on each
revision's final GDS from a copy of the configuration made in build/.

At that commit ``make signoff`` was started in a clean checkout with an
empty build folder at 05:40:54, beside drc-extra-a on the main build (4
cores, its processes marked to be the first that the kernel's memory killer
ends). The flow to GDS and the timing ECO ended at 07:16; A's whole sign-off
(7 cores) and ``make eco-b`` then ran side by side. A's run ended at 07:40
and passed, and ``make checks`` passed: the floorplan check, TopMetal2 with
no shape, the scan shift (12 passed, 0 failed) and the four-state reset
check (4 passed, 0 failed)::

    PASS  drc          3 of 3 items passed, 1295 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1420 s
    figures: ... power_mw=107.96 period_ns=8.51 setup_slack_ns=0.27791 hold_slack_ns=0.029244 ...
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

B's ECO ended at 07:50 and its whole sign-off at 08:12; ``make checks-b``
passed (floorplan in B's mode, scan shift 12 passed, reset 4 passed,
TopMetal2 with no shape)::

    PASS  frozen       6 of 6 items passed, 357 s
            note: pins: frozen.except allows 67 changes
    PASS  drc          3 of 3 items passed, 1060 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1277 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults

    real    153m59.008s
    make signoff exit 0

The target took 2 hours 34 minutes. B's figures: cells_added 67,
cells_moved 0, port skew 0.192 ns, IR drop 0.058%, setup +0.278 ns, hold
+0.029 ns, the same as release-b. Every database of the target equals the
main build's: 1_synth.v, the routed 6_final.def, the ECO's 6_final.def and
.v and B's 6_final.def and .v byte for byte, and both final GDS by
scripts/same_layout.py (SAME). The extra rules had passed on these same
databases in clean-2 (A) and clean-3b (B).

Release runs at commit 209489f (release-4a, release-4b)
-------------------------------------------------------

After clean-4, ``signoff run signoff/nbfe.toml -j 4 --release --out
build/signoff/release-a`` and the same for signoff/nbfe_b.toml ran in
clean-4's checkout on the databases that the target had built, the second
started 17 minutes after the first. Both passed, with the figures of
clean-4::

    PASS  drc          3 of 3 items passed, 1504 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS nbfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    real    35m31.401s

    PASS  frozen       6 of 6 items passed, 390 s
    PASS  drc          3 of 3 items passed, 1712 s
    SIGNOFF PASS nbfe_b: 31 passed; not applicable: rebuilt, levels, faults
    real    36m15.742s

In release-4b, cells_added is 67 and cells_moved 0; setup slack is +0.278
ns, hold slack +0.029 ns and port skew 0.192 ns in both.

The extra rules in a run of their own (drc-extra-a)
---------------------------------------------------

``make drc-extra-a SIGNOFF_CORES=4`` ran on the main build at commit
209489f, on revision A's final GDS (the database that clean-4 rebuilt
unchanged), from 05:41 to 08:34, beside clean-4. Its drc ran the main rule
sets (front, back, wells) and the six extra ones (extra0 to extra5, with
the latch-up rules), and no report holds a marker::

    PASS  drc          3 of 3 items passed, 10353 s
            note: density was not checked
    SIGNOFF PARTIAL nbfe (not signed off): 1 passed; not run: lock, design, ...

A run with ``--only`` is no sign-off, as the verdict says; it stands beside
clean-4's whole run for the extra rules. ``make drc-extra-b`` was not run at
this commit, since it takes over 3 hours; on revision B the extra rules
passed in clean-3b's whole run, on the same database.

Views from clean-4's databases (views-4)
----------------------------------------

``make views`` in clean-4's checkout after the target built both
revisions' views in 7 minutes 20 seconds, and the view check passed on
each: the sources are the databases that sign-off judged with the verdict
PASS, the LEF has VDD and VSS on TopMetal1 (35 and 36 straps) and 473
signal pins on their edges, the Liberty models at the slow, typical and
fast corners have 473 ports and 717 arcs of the constrained ports, the
SPEF at each corner (A 906.8, 809.6 and 712.4 pF; B 909.2, 811.8 and 714.4
pF) and the SDC of both modes.

CI after the Makefile change (ci-2)
-----------------------------------

``make ci``, the test command, passed in a clean checkout of commit e8cbaff
with an empty build folder in 15 minutes 35 seconds, run at a lower
priority beside clean-3b: the model, the unit benches, sign-off's lock,
design, bench, coverage and mutants, the flow through global placement with
its checks, and ``signoff run --early``.

CI at the release (ci-3)
------------------------

``make ci`` passed in a clean checkout of commit b49b7db, whose
configuration and scripts are those of 209489f, with an empty build folder
and an empty HOME, in 14 minutes 45 seconds, beside no other run.
