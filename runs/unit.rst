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

The accumulator's forwarding also has a bounded proof (``make -C
tests/unit/sets      formal``, outside CI, about 7 minutes): every request sequence
to depth 14 with abc bmc3 and to depth 10 with smtbmc and z3. An unbounded
proof with abc pdr did not finish in 15 minutes, so the proof is bounded only.
