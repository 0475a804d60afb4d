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
