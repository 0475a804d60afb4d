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

The one ``make signoff`` from a second clean checkout (commit 5877ed4, run
clean-2) was still running when this record was written.
