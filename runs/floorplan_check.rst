Floorplan check on the north-east floorplan
============================================

The floorplan check (scripts/check_floorplan.tcl) was run on the placed
database of place-4 (commit f2642c9, R0 and R1 in the north-east corner) and
on two databases of the earlier floorplan, where R0 and R1 stand at
mid-height on the east edge in the pass-through band: route-2's routed
database (6_final.odb) and its placed database (3_place.odb). Every run used
``openroad -exit -no_splash scripts/check_floorplan.tcl`` with NBFE_CHECK_ODB
set to the database, as the make targets do. The rules are given in
Floorplan, power grid, clocking and constraints, section Checks.

Scan chain trace
----------------

On route-2 the earlier check lost chain 3 after 590 flip-flops, at
g_accumulator[1] stage_addr[20]::

    FAIL: chain 3 does not end at scan_out[3]
    chain 3: 590 flip-flops
    FAIL: the chains hold 9860 of 10178 scan flip-flops
    FAIL: core chains are unbalanced (590 to 908 flip-flops)

The chain is intact. Timing repair put 44 buffers in a row between that
flip-flop's output and the next scan input (rebuffer30318 down to
rebuffer30273), and the forward trace gave up after 16. The check now walks
each chain back from its scan_out port. Every net on the way has one driver,
so the walk passes any number of buffers, delay cells and inverters (up to
1,000 in one link) and counts the inversions. An inverting chain is reported,
not failed, because the scan shift check takes the parity into account. On
route-2 all twelve chains are now whole::

    chain 3: 908 flip-flops, 67 repair cells in its links, not inverting
    ok: 11 core chains of 907 to 908 flip-flops and a ring chain

Inverters were tried once on a scratch copy of route-2, with two inverters
in one link of chain 7 and one in another. The chain was traced whole and
reported as inverting. That edit is not kept as a planted fault, since it
does not break the chain.

Floorplan rules
---------------

The checks of R0 and R1 now follow the north-east floorplan: both macros R0
(pins facing south), R0 within a halo of the north and east core edges, R1
within a halo of the east edge, and a channel of about 110 um between them.
Three areas must hold no macro and no hard placement blockage. They are the
straight path from each signal pin to 100 um inside the core (which must also
meet standard-cell rows), the pass-through band (the height of the pt_in and
pt_out pins and 10 um more on each side, from the west to the east core edge)
and revision B's window on the south edge, which must also hold no pin. The
window's bounds are set once, in flow/plan.tcl.

==========================  ===============================  ======================================
Database                    Earlier check (commit 1ef901f)   This check
==========================  ===============================  ======================================
route-2, 6_final.odb        3 failures, all on chain 3       8 failures, all on the old floorplan
route-2, 3_place.odb        not run                          8 failures, all on the old floorplan
place-4, 2_floorplan.odb    not run                          floorplan rules pass, chains fail
place-4, 3_place.odb        4 failures (expects old R0, R1)  passed
==========================  ===============================  ======================================

The chains are stitched after global placement, so on 2_floorplan.odb every
chain ends at a tie cell and the check fails there by design. The make
targets run it on global placement, detailed placement and the final layout.

The failures on route-2's routed database::

    FAIL: repetition buffer R0 (g_accumulator\[0\].u_accumulator/u_ram/u_sram) is MX, not R0
    FAIL: repetition buffer R1 (g_accumulator\[1\].u_accumulator/u_ram/u_sram) is not on its edge of the floorplan
    FAIL: R1 stands 2.0 um below R0, not about 110 um
    FAIL: pt_out pins meet blockage around g_accumulator\[0\].u_accumulator/u_ram/u_sram, blockage around g_accumulator\[1\].u_accumulator/u_ram/u_sram, g_accumulator\[0\].u_accumulator/u_ram/u_sram, g_accumulator\[1\].u_accumulator/u_ram/u_sram within 100 um of the core edge (129, first pt_out[0])
    FAIL: g_accumulator\[0\].u_accumulator/u_ram/u_sram stands in the pass-through band (core y 638.4 to 1039.1 um)
    FAIL: g_accumulator\[1\].u_accumulator/u_ram/u_sram stands in the pass-through band (core y 638.4 to 1039.1 um)
    ok: revision B's window (core x 2100.0 to 2500.0 um) holds no pin, macro or halo
    check_floorplan: 8 failures

The pass on place-4::

    ok: R1 111.1 um below R0
    ok: halos kept free
    ok: 473 signal pins have a straight path of 100 um into standard-cell rows
    ok: pass-through band (core y 648.9 to 909.3 um) free of macros and halos from the west to the east edge
    ok: revision B's window (core x 2100.0 to 2500.0 um) holds no pin, macro or halo
    ok: 11 core chains of 907 to 908 flip-flops and a ring chain
    check_floorplan: passed

The routed database takes 46 s and 1.3 GB, a placed one 23 s.

Planted faults
--------------

Each fault script in tests/faults reads NBFE_FAULT_IN and writes
NBFE_FAULT_OUT, and the check was then run on its output. Every one was
applied to place-4's 3_place.odb.

=========================  ==============================================  ==========
Fault                      Change                                          Result
=========================  ==============================================  ==========
r1_in_band.tcl             R1 and its halo 499 um down, onto the band      5 failures
test_pins_in_window.tcl    the 26 test pins 738 um east                    1 failure
scan_link_cut.tcl          one scan input disconnected                     2 failures
west_rows_removed.tcl      the 325 rows that start at the west core edge   8 failures
=========================  ==============================================  ==========

Lines from the four runs::

    FAIL: R1 stands 610.0 um below R0, not about 110 um
    FAIL: 5564 cells lie inside a macro or its halo
    FAIL: pt_out pins meet blockage around g_accumulator\[1\].u_accumulator/u_ram/u_sram, g_accumulator\[1\].u_accumulator/u_ram/u_sram within 100 um of the core edge (110, first pt_out[11])
    FAIL: g_accumulator\[1\].u_accumulator/u_ram/u_sram stands in the pass-through band (core y 648.9 to 909.3 um)

    FAIL: 26 ports reach into revision B's window on the south edge (core x 2100.0 to 2500.0 um): scan_en, scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4]

    FAIL: chain 0 is broken 203 flip-flops back from scan_out[0], where the scan input of g_channel\[1\].u_channel/u_decimator/u_integrator_i/head2\[13\]$_DFFE_PN0P_ is unconnected
    FAIL: the chains hold 9473 of 10178 scan flip-flops

    FAIL: pt_in pins meet no standard-cell row within 100 um of the core edge (129, first pt_in[0])
    FAIL: dfe_tdata pins meet no standard-cell row within 100 um of the core edge (64, first dfe_tdata[0])

Most rows that start at the west core edge run the full width, so the last
fault also leaves east pins without rows. The same scan input cut on route-2's
routed database broke chain 2 after 880 flip-flops.

Revision B's mode
-----------------

With NBFE_CHECK_REVISION=b the check expects the demodulator stream on the
south edge, every one of its 67 pins inside revision B's window and no
other pin there. ``make checks-b`` runs it on B's final database (eco-b2),
where it passes::

    revision b
    ok: every port on its interface's edge, on Metal2 or Metal3
    ok: revision B's window (core x 2100.0 to 2500.0 um) holds the 67 demodulator pins and no other pin, macro or halo
    check_floorplan: passed

It was seen to fail three times on eco-b2 and route-5e: on B's database in
revision A's mode (68 failures, the 67 demodulator pins on the south edge
and the window check), on route-5e in revision B's mode (68 failures), and
on a copy of B's database with demod_tvalid moved 200 um west of the window
by tests/faults/demod_pin_outside_window.tcl (1 failure)::

    FAIL: port demod_tdata[0] is on the south edge, not east
    FAIL: 67 demodulator ports lie outside revision B's window (core x 2100.0 to 2500.0 um): demod_tdata[0], demod_tdata[1], ...
    FAIL: 1 demodulator ports lie outside revision B's window (core x 2100.0 to 2500.0 um): demod_tvalid

Not checked
-----------

* The band's height relative to mid-height (about 60 um below it) and the
  alignment of pt_in with pt_out are not checked. Only the obstacles in the
  band they span are.
* A pin's path is as wide as the pin, so a macro corner just beside a pin
  passes. The halo of 10 um is the only margin there.
* Soft and partial blockages are not obstacles.
* The path depth of 100 um, the band margin of 10 um and the tolerance of 15%
  on the R0 to R1 channel are the check's own values.
* The fault scripts are run by hand. No make target runs them.
