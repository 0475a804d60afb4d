Function checks: bench, coverage and mutants
============================================

Sign-off's function group was run on the full RTL with
``signoff run signoff/nbfe.toml --only bench,mutants`` and
``--only mutants,coverage``. The bench passes all twelve runs in about 24 s of
simulation, and the workload run prints ``FIGURE sample_pairs_per_kcycle 263``.
Coverage was 98.8% of lines and 98.0% of branches.

The first mutant run caught 24 of the 30 mutants drawn over all modules (the
bar is 26) and 14 of the 20 in control logic (bar 14). The survivors that
changed results at the ports were numeric: a stuck bit in an FFT partial
product, in the decimator's FIR accumulator and in the combiner's multiplier
enable. The bench accepted any RE in the right QPSK quadrant within a factor
of 0.5 to 1.5 of the set's median, which hid them. A control survivor left a
queued grant's slot count open to overwriting by later grant words, which no
run exercised because every queued grant had the same slot count.

The bench now holds noise-free sets without frequency offset to 3 degrees and
5% of each tone's median, single tones to 0.5% from symbol to symbol, and
queues grants with different slot counts. The second run:

===========================  ========  ========  =====
Draw                         Before    After     Bar
===========================  ========  ========  =====
all modules                  24 of 30  26 of 30  26
control logic                14 of 20  16 of 20  14
===========================  ========  ========  =====

The four survivors over all modules:

* a channel's clock-gate enable term for beats still in the mixer, which
  only matters while the channel flushes after a disable (power only),
* the case match of the ERROR register in the read multiplexer, which only
  changes bits of the read value of unmapped addresses, and the ring node
  answers those with status 0x01 and data 0 anyway,
* a bit of the accumulator's forwarding address, which needs two accesses to
  the same even entry inside the forwarding window, a sequence the combiner
  never issues (the unit bench and the bounded proof of the accumulator cover
  forwarding),
* one bit of the mixer's saturation compare, which changes one output value
  by 7 LSB.

The draw over all modules sits exactly at the bar, so one new survivor there
fails the check.
