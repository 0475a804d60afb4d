Speed grade 122.88 MHz (release 1.2)
====================================

Release 1.2 closes both revisions at core_clk 8.138 ns (Eleuthera-NBFE
specification, Speed grade 122.88 MHz). This page records the runs that
decided the RTL change and the flow at the new period. Every figure is
sign-off's at the slow corner (1.08 V, 125 C) for setup and the fast corner
(1.32 V, -40 C) for hold unless it says otherwise.

Before: release 1.1.1's layout at 8.138 ns (before-1)
-----------------------------------------------------

Run before-1 is ``signoff run signoff/nbfe.toml --only timing -D
flow=flow-111 --out build/signoff/before-1``: sign-off's timing checks with
the 8.138 ns constraints on a copy of 1.1.1's final database of revision A
(route-8, eco/6_final.odb, byte for byte clean-7's). Every timing check
passes (parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc):

::

    figures: period_ns=8.138 setup_slack_ns=0.051982 hold_slack_ns=0.053457 timed_endpoints=53676
             exceptions=14 excepted_endpoints=13468 max_delays_ns=8.138

Setup falls from +0.424 ns at 8.51 ns (release-15a) to +0.052 ns, 0.372 ns,
the change of period. Hold is unchanged. The endpoints with setup slack under
+0.15 ns in the functional mode at the slow corner are read from the
timer's endpoint list (timing/func/slow_1p08V_125C/sta.tsv of before-1).
There are five, all of one family:

==============================  ======================  =========  ========  ==========================================
Family                          Endpoints under +0.15   Worst ns   Stages    Cause
==============================  ======================  =========  ========  ==========================================
accumulator forwarding,         4 in accumulator 0,     +0.052     39 to 46  logic depth: stage-3 address, four 9-bit
stage_addr[3] to buffer_data    1 in accumulator 1                           compares, the forwarding select and the
                                                                             32-bit add into the write buffer; 20 to 32
                                                                             of the cells at drive 1; 0.19 to 0.27 ns
                                                                             of clock skew against it
==============================  ======================  =========  ========  ==========================================

No other family is under +0.15 ns in either mode or at any corner. The next
ones, for the record, from the same list (worst endpoint of each, slow
corner, functional mode):

======================================================  ========  ===========
Family                                                  Worst ns  Endpoints
                                                                  under +0.6
======================================================  ========  ===========
combiner phase loop, state to sine                      +0.262    16
accumulator 1, SRAM read data to its output register    +0.332    64
set sequencer 1 sizing to demodulator stream data       +0.343    31
channel 1 mixer, input to cosine product                +0.356    6
channel 1 NCO, mixing phase to sine                     +0.361    5
combiner DMRS loop, phase and frequency shift           +0.391    16
accumulator 0 stage address to the combiner's queue     +0.429    12
(through the same compares)
======================================================  ========  ===========

Gating checks keep +0.843 ns (channel 1's FIR output gate), the worst
output path +1.171 ns (pt_out), scan-mode recovery +1.490 ns (core_rst_n
into channel 1) and hold +0.053 ns. The worst paths of before-1, as
scripts/worst_paths.py reads them, are in runs/before_1/worst_paths.rst.

RTL change
----------

The accumulator's four compares are made a cycle earlier, in stage 2,
against the entries as the buffer and the history register will hold them,
and the match flags are registered (Set control, accumulation and the
demodulator stream, Forwarding; review S4). The stage-3 address now reaches
only the registered compare of the stage that it follows, and the add into
the write buffer starts from registered flags. Nothing else in the RTL
changes, since no other family is under +0.15 ns.

Checks of the change:

* formal-12: ``make -C tests/unit/sets formal``, the accumulator's proof by
  induction with the RTL's four new assertions, passes in 9 s. With the old
  entry's next flag taken from the stage compare in place of the young
  entry's compare, the induction fails on a_match_old and on the read
  values (seen once, with the RTL restored after).
* unit-12: ``make unit``, every unit bench against the C model.
* bench-12: sign-off's bench check at 8.138 ns, the twelve runs of the
  locked top-level bench, 16 of 16 items passed, 263 sample pairs a
  kilocycle.
