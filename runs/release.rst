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
extra rules, which the release bar leaves out above 10,000 cells. By 22:40
every check had passed but drc, in which the main deck, the well rules and
five of the six jobs of extra rules had ended with no marker, and the sixth
(extra4) was still running after 2 hours 15 minutes::

    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        39 of 39 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  lvs          11 of 11 items passed, 872 s

Revision B's part of ``make signoff`` (the ECO, its whole sign-off with
the extra rules and ``make checks-b``) comes after A's, so the whole target
takes about 7 hours with two runs of the extra rules. The extra rules have
not been run on revision B.
