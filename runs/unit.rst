Unit benches
============

``make unit`` on a clean clone of commit 497a6fe, as ``make ci`` runs it. Each
bench compares its unit with the C model (NCO, decimator, FFT and combiner
checkpoints) or with a model of its own, and closes with a count.

===================  ==========================  =====================================
Bench                Closing line                Compared against
===================  ==========================  =====================================
tests/unit/channel   1,827,426 passed, 0 failed  C model: NCO, mixer, decimator, capture
tests/unit/fft       675 passed, 0 failed        C model, and the model against a DFT
tests/unit/combiner  52,484 passed, 0 failed     C model: every accumulator request
tests/unit/sets      101 passed, 0 failed        Python model of the sequencing
tests/unit/ring      531,396 passed, 0 failed    frame and register model in the bench
tests/unit/ctrl      104,452 passed, 0 failed    grant queue, dfe_rx and pass-through
===================  ==========================  =====================================

Each bench was seen to fail on a deliberately wrong input in a scratch copy
that was not kept: a twiddle bit flipped in the FFT model (18 failures), one
FIR tap changed by 1 in the decimator model (1,123 failures), the guard rule
removed from the NCO (16 failures), the combiner's store saturation bound
changed to 32,766 (2,006 failures), a wrong add distance in the sets model,
and a wrong ID or 512-RE limit in the ring and ctrl references.

The channel bench later gained a check that the channel clock stops only once
every beat taken has left the mixer, and the case edge_15k, which steps the
samples along both ends of the 16-bit range. On the working tree of run mut-1
it closes with 1,931,678 passed, 0 failed. With a mutant applied by hand in a
scratch copy, the clock check failed in reenable_3k75 and edge_15k gave 50
failures.

The accumulator's forwarding has an unbounded proof (``make -C tests/unit/sets
formal``, outside CI). Induction over six cycles with smtbmc and z3, with
invariants on the tracked entry and on the buffer's fill, passed in 3 min
47 s. abc pdr on the properties without the invariants was still open after
15 minutes. With the history forwarding removed, or with bit 0 of an address
buffered behind a blocked port stuck at 1, the induction fails, and a search
of 10 cycles finds a counterexample at step 6.

Release 1.2.1 adds the timing bench (tests/unit/timing, a DFE receiver and a
channel enabled before the first strobe after a reset, against a reference
pair) and new tests in the sets and ctrl benches. ``make unit`` at commit
8c64512 (run unit-19b) closes with these lines, none failed: channel
1,931,804, FFT 766, combiner 59,522, sets 154, ring 531,564, ctrl 358,907 and
timing 3,636 passed. runs/repair_1_2_1.rst gives what each new test did on
release 1.2's RTL.
