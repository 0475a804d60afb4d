Function checks: bench, coverage and mutants
============================================

Sign-off's function group was run on the full RTL with
``signoff run signoff/nbfe.toml --only bench,mutants`` and
``--only mutants,coverage``. The bench passes all twelve runs in about 24 s of
simulation. At commit 232fc51 the workload run printed
``FIGURE sample_pairs_per_kcycle 263``, and coverage was 98.8% of lines and
98.0% of branches.

The first mutant run, with the bench before commit 63f6521, caught 24 of the
30 mutants drawn over all modules (the bar is 26) and 14 of the 20 in
control logic (bar 14). The survivors that changed results at the ports were
numeric: a stuck bit in an FFT partial product, in the decimator's FIR
accumulator and in the combiner's multiplier enable. The bench accepted any
RE in the right QPSK quadrant within a factor of 0.5 to 1.5 of the set's
median, which hid them. A control survivor left a queued grant's slot count
open to overwriting by later grant words, which no run exercised because
every queued grant had the same slot count.

The bench now holds noise-free sets without frequency offset to 3 degrees and
5% of each tone's median, single tones to 0.5% from symbol to symbol, and
queues grants with different slot counts. The second run, on the bench of
commit 63f6521:

===========================  ========  ========  =====
Draw                         Before    After     Bar
===========================  ========  ========  =====
all modules                  24 of 30  26 of 30  26
control logic                14 of 20  16 of 20  14
===========================  ========  ========  =====

Run mut-1
---------

``signoff run signoff/nbfe.toml --only lock,design,bench,coverage,mutants -j 6
--out build/signoff/mut-1`` on the frozen RTL passes all five checks.
Mutants are numbered as in its report. The bench takes 26 s of
simulation (18 s in the full sign-off run before), the workload still prints
``FIGURE sample_pairs_per_kcycle 263``, and coverage is 98.9% of lines and
98.1% of branches.

Two control survivors needed a test at the ports. Mutant 93 lets the end of a
job count after its set was dropped, and no run dropped a set while the
combiner ran one of its jobs. The grants run now disables channel 0 during the
STORE of the last symbol of a 72-tone set and then runs one more set there.
With the mutant the late job_done starts the dropped set's rewrites, and the
next set leaves with status overrun. Mutant 103 gives the rewrites a wrong
distance, which shows only under a frequency offset, where the bench held the
phase only to the quadrant. Noise-free single tones are now held to 1.5
degrees of their tone's median at any offset (the clean datapath stays within
0.8), and the single-tone run gives channel 1 an offset of 300 Hz. The mutant
then moves 10 of the 24 REs by 7.7 degrees.

===========================  ==========  ========  =====
Draw                         Second run  mut-1     Bar
===========================  ==========  ========  =====
all modules                  26 of 30    26 of 30  26
control logic                16 of 20    18 of 20  14
===========================  ==========  ========  =====

Both new checks were seen to fail with their mutant applied by hand to a
scratch copy of the RTL ("header of tag 20 has status 1, expected one of mask
1" and "10 of 24 REs outside the precision bounds"), and in mut-1 test=grants
catches mutant 93 and test=single_tone mutant 103.

Survivors
---------

Two survivors over all modules change results only below what the ports can
resolve, and each is caught by the channel unit bench.

* Mutant 3 drops the beats in channel 1's oscillator and mixer from busy, so
  the clock gate can close with beats still inside. They leave after the next
  start, into integrators that the start has cleared. A channel captures only
  from its first slot start, after the CIC and the FIR have passed those
  samples, and the stream of every bench run, and of a scratch run that
  disables and enables channel 1 on the 3.75 kHz grid, stayed bit for bit the
  same. The unit bench now checks that the clock stops only once every beat
  taken has left the mixer, which fails at once ("channel clock stopped with
  18005 mixer outputs for 9004 beats taken" in reenable_3k75).
* Mutant 26 turns one mixer output of channel 1, -32,760, into -32,767, a
  step of 7 LSB on a full-scale sample. The unit bench's new case edge_15k
  steps both antennas along both ends of the 16-bit range with the oscillator
  at phase 0, and gives 50 mismatches with the mutant.

Four survivors change no port in any mode. Sign-off's own proof of each ran
out of time, and the configuration has no setting that sets aside a single
mutant, since a kept module takes all of its mutants out of the draw. The
reasons are recorded as comments with the sign-off configuration's mutant
settings.

* Mutant 4, the read multiplexer's match for ERROR stuck at 1, changes
  read_value only at unmapped addresses. The ring frame shows the loaded
  result only under status 0x00, so unmapped reads still return zero data.
  With sign-off's mutated netlist, reads of ID, CONFIG and every channel
  register with the refused flag set return their values.
* Mutant 13, bit 0 of an address buffered behind a blocked port stuck at 1,
  needs a push while the buffer holds a write and a READ or ADD takes the
  port. The combiner's WRITE and ADD requests are at least four cycles apart,
  the cycle of each REWRITE's WRITE and the cycle after each ADD leave the port
  free, and coverage shows that branch never taken. The accumulator's unit
  bench (accumulator_hazard) and its proof, which allow the full rate rule,
  catch the mutant.
* Mutant 99, '~slot_first' in channel 0's useful_start stuck at 1, needs a
  slot start before symbol 7 is counted, which only a strobe earlier than the
  interface allows can cause. In a scratch unit run with a strobe on the first
  useful beat of symbol 3 the mutant added one useful_start, and every write,
  sym_done and theta stayed as before.
* Mutant 112, '!rst_n' in the register file's clock-gate enable stuck at 1,
  lets the clock run in every cycle. With no write, status pulse or reset
  present, every register's next state is its present value.

The draw over all modules sits exactly at its bar, so one new survivor there
fails the check.

Drain replay
------------

The read round trip from demod_tx to an accumulator slice and back has three
register stages (the wrapper's input registers, the macro, the wrapper's
output register), and demod_tx follows each read for three cycles. Five runs
(multitone, single_tone, lte_m, backpressure and resets) drain both channels
under random demod_tready, and a scratch count found returns dropped and read
again on both channels in each of them, 123 and 90 in lte_m. A lost or
doubled RE fails the header count, tlast or the RE's data. A scratch demod_tx
that skipped the entry after a dropped return failed five runs ("demod_tlast
on RE 142 of 144 in set 0"). A scratch copy with one more register on
drain_rvalid and drain_rdata stopped the drain in all nine runs that carry
sets, and passed all twelve once flight_live and flight_addr had four stages.

Run mut-2 (release 1.1's RTL)
-----------------------------

``signoff run signoff/nbfe.toml --only lock,design,bench,coverage,mutants -j 6
--out build/signoff/function11`` on the RTL of commit 2946b59, with the bank
gates, passes lock, design, bench (16 of 16 runs, 263 sample pairs per
kcycle) and coverage, and fails mutants over all modules::

    FAIL  mutants      1 of 2 items passed, 436 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The draw comes from each expression's text, so the changed files moved it.
Over all modules mutants 3, 4, 18, 21, 25 and 26 survive, against 3, 4, 13
and 26 in release 1.0's draw. In control logic 16 of 20 are caught (bar 14)
with survivors 92, 97, 99 and 101; release 1.0's proof replaced mutants 96,
97 and 101 of its control draw as equivalent, and these proofs did not
finish within their limit on the gated RTL.

======  ====================================================  =========================
Mutant  Change                                                Note
======  ====================================================  =========================
3       channel 1's busy loses the oscillator and mixer       a survivor in 1.0 as well
        terms
4       register file read case for ADDR_ERROR stuck at 1     a survivor in 1.0 as well
18      accumulator 0's write-buffer entry 1, data bit 22     new draw in changed code
        stuck at 0
21      ring frame address gate, scan_en stuck at 0 in its    shows only in scan shift
        test enable
25      FFT butterfly sine operand bit 1 inverted             new draw in changed code
26      channel 1's mixer saturation compare bit 3 stuck at   a survivor in 1.0 as well
        0
======  ====================================================  =========================

The top-level bench is locked for release 1.1 and cannot take a better
test, so the check stays open (signoff/pending) until the survivors are
answered. Mutant 21 changes only the test enable of a gate, which
[[inserted]] holds at 0, but the analysis that sets such a mutant aside did
not finish on this design.

Each survivor was then applied by hand to a copy of the RTL and the unit
bench of its unit was run. Survivors 3, 4, 18, 25 and 26 fail a unit bench
as the benches were, 21 and 92 fail after new checks (the ring bench counts
every bank gate's edges under test_mode and scan_en, and the FFT bench's new
scenario order_256 needs a job to go ahead of a lower channel's waiting job),
and 97, 99 and 101 change nothing that an output can show within the
interface's rules (by reasoning, not by proof). The unit benches do not
count for sign-off's mutants check, so the check stays open.

========  ==================================================================
Mutant    Unit bench failure
========  ==================================================================
3         channel: channel clock stopped with 119996 mixer outputs for 60000
          beats taken
4         ring: register 00 reads 1 4e424675, model 1 4e424645
18        sets: READ responses in order, expected 3e723c5c4bcd9eb3, observed
          3e723c5c4b8d9eb3
21        ring (new): test_mode 1 scan_en 1, node address gate passed 0
          edges, expected 24
25        fft: random_128, macro 1 half 0 differs from the model
26        channel: mixer antenna 0 -32767 101, expected -32760 101
92        fft (new): order_256, job of channel 0 started out of deadline
          order
========  ==================================================================

Proof time (mut-3)
------------------

Sign-off's proofs of 1.0's draw had replaced three control mutants as
equivalent, and on the gated RTL none of them finished. A copy of
signoff/nbfe.toml in build/ with ``patience = 16`` instead of 4 ran the same
function checks (``--only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/mut-3``) at commit 7fbd1c0. It gave the same verdicts, 24 of
30 and 16 of 20, with the same survivors. The proof commands still carry a
CPU limit of 20 s, and the analysis that sets aside a change seen only under
a clock gate's test pin found mutant 21 spreading past the gate in frame 15,
so more time does not answer any survivor.

Second top-level bench (mut-4)
------------------------------

tests/top/nbfe_extra_tb.sv drives the block at its ports only and predicts
every resource element with its own bit-exact model of the datapath
(tests/top/nbfe_extra_pkg.sv, written from the arithmetic in the channel, FFT
and combiner unit documents), so it compares each RE exactly where the
locked bench holds phase and magnitude to a tolerance. Sign-off runs it as
``[[extra_bench]]`` (signoff/nbfe_design.toml), which counts for coverage
and mutants but not at a release, where the locked bench alone binds.

============  =========================================================  ======
Run           What it checks                                             Wall
============  =========================================================  ======
registers     reset value of every register, unmapped addresses, field   0.2 s
              masks, bad op codes, hop and done frames, refused and
              dropped grants, the error and set counters, every
              register read again after the error flags are set
saturation    one-slot 72-tone sets on both channels, channel 1's mixer  1.0 s
              driven to -32,760 and a tone clipped at full scale
restart       channel 1 stopped mid-stream and restarted on 15 kHz, a    1.7 s
              two-transmission set on channel 0, random demod_tready
grid_3k75     channel 0 on 3.75 kHz with the 256-point FFT beside two    2.0 s
              sets on channel 1, beats exactly three cycles apart
============  =========================================================  ======

Every run also holds pt_out to pt_in two cycles earlier, the demodulator
stream's hold rule, the outputs that reset must keep low, stray ring bytes
and the set and error counters at the end.

``make bench-faults`` (tests/top/faults.py and tests/top/Makefile) builds a
copy of the bench in which ``+fault=N`` makes one of 44 expectations wrong,
and requires every such run to fail and the four unchanged runs to pass. It
ends ``48 runs, 0 not as expected``. Its first version took the simulator's
closing report for the run's last line, and it failed on the four clean runs
(``48 runs, 4 not as expected``) until it read the last BENCH line.

``signoff run signoff/nbfe.toml --only lock,design,bench,coverage,mutants -j 2
--out build/signoff/mut-4`` at commit bf13394:

::

    PASS  bench        16 of 16 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 1458 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

Coverage rises to 99.20% of lines and 98.87% of branches (the locked bench
alone: 99.20% and 98.44%), since the mixer's saturation arms are now reached.

======================  ========================  ========================
Draw                    Locked bench (mut-2)      Both benches (mut-4)
======================  ========================  ========================
all modules (bar 26)    24 of 30                  28 of 30
control logic (bar 14)  16 of 20                  16 of 20
======================  ========================  ========================

Mutant 4 is caught by registers (``read of 00 gave 4e424675, expected
4e424645``, once an overrun flag is set), 26 by saturation (38 of 432 REs
differ), 25 by every run but registers, and 3 by restart (53 of 360 REs).
The catch of mutant 3 needs the stop to land while the front pipe holds a
beat and the decimator is idle. On a scratch copy of the channel with the
change applied it held for stops within about six beats of the run's own, so
a change to that run's timing can lose it.
Two survivors stay over all modules. Mutant 18 sits in accumulator 0's
write-buffer entry 1, which fills only when a push meets a blocked port while
entry 0 is full. The combiner issues at most one port read and one WRITE or
ADD in four cycles, so the entry is never loaded from the ports, and the
same holds for the lines of rtl/nbfe_accumulator.sv that coverage lists as
unreached. The sets unit bench reaches it at the full rate rule. Mutant 21
changes a clock gate's test enable alone, which shows only with test_mode
and scan_en high.

At a release only the locked bench counts, so ``signoff run --release``
still fails mutants with 24 of 30 over all modules. The locked bench is
release 1.0's, and it cannot take these runs.

Review draw (mut-5s2)
---------------------

``signoff run signoff/nbfe.toml --only lock,design,bench,coverage,mutants
--seed 2 -j 6 --out build/signoff/mut-5s2`` at commit 8ff99ca draws 30 and
20 other mutants from the same RTL, for a review of both benches. The run
fails::

    FAIL  mutants      1 of 2 items passed, 696 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
            note: all: 70.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

Control logic gives 16 of 20. The survivors over all modules are accumulator
0's write history (an address bit stuck), sequencer 1's fifth record slot
count, the FFT butterfly's negative saturation bound, one bit of the DMRS
unit's stored state, the combiner phase angle's reset, channel 0's
decimator busy flag and the same busy term as mutant 3 on channel 0, and
one clock gate's test enable (test_mode stuck at 1). In control logic they
are two claims of the ring frame, the combiner reader's retry on channel 1
and a second test enable. So sign-off's own draw, 28 of 30, overstated how
much of the RTL the two benches test.

New runs of the second bench (mut-6, mut-6s2)
---------------------------------------------

The restart run now stops channel 1 six times, each at a planned distance
from the end of a decimation block, and four runs were added. Every round
and set is predicted bit-exactly as before.

============  ==========================================================  ======
Run           What it checks                                              Wall
============  ==========================================================  ======
restart       channel 1 stopped and restarted six times, 3.75 kHz then    5.7 s
              15 kHz, stops 20 to 133 cycles from a block end, stepped
              so that every phase of the beat is met
restart_0     channel 0 stopped five times, 17 to -62 cycles from the     5.1 s
              end of a slot's first block, beside a channel 1 set
ring_slots    ring frames 4, 1 and 0 idle cycles apart, so that both      0.02 s
              result slots are claimed, a read answered busy behind a
              write, a frame cut after byte 2
two_slot      a two-slot set with its phase-slope rewrites between        1.7 s
              one-slot sets, and the cycle in which the queue takes the
              grants behind it
late_drop     demod_tready held low until a second set must drop with an  1.8 s
              overrun header while its store meets the FFT's reads, then
              a two-slot set bit-exact
============  ==========================================================  ======

Each mutant of the review draw was first applied by hand to a scratch copy
of the RTL, and the run named caught it. Over +stop_shift from 0 to 96
cycles, which moves every stop later, the restart run catches mutant 3 and
restart_0 the two channel-0 busy mutants at every shift, and the unchanged
RTL passes at every shift. ``make bench-faults`` now plants 69 faults in
the eight runs and ends ``77 runs, 0 not as expected``.

With all eight runs in one initial process, Verilator inlined every run into
one coroutine of 78,000 lines of C++, and the bench took eight minutes to
compile (two and a half before the new runs). Sign-off's bench check took
820 s against 75 s in ci-6. One initial process for each run brought the
build to 55 s, and every run prints the same check counts as before.

Sign-off's mutants check at commit cbeef56, whose runs print the same check
counts as 8409046's, with sign-off's draw (mut-6) and the review draw (mut-6s2), -j 4 each::

    mut-6    PASS  mutants      2 of 2 items passed, 1577 s
    mut-6s2  PASS  mutants      2 of 2 items passed, 1823 s

======================  ==============  ==============  ==============
Draw                    mut-4           mut-5s2         mut-6 / mut-6s2
======================  ==============  ==============  ==============
sign-off's, all         28 of 30        n/a             28 of 30
sign-off's, control     16 of 20        n/a             16 of 20
review, all             n/a             22 of 30        26 of 30
review, control         n/a             16 of 20        19 of 20
======================  ==============  ==============  ==============

In the review draw two_slot catches the record slot count, restart_0 the
two channel-0 busy mutants, late_drop the DMRS state bit and the reader's
retry, and ring_slots both frame claims. The locked bench alone catches 21
of 30 (70%) and 16 of 20. Coverage stays at 99.20% of lines and 98.87% of
branches.

Four survivors of the review draw stay over all modules and one in control
logic:

* Accumulator 0's history address bit 4 changes a result only when a READ or
  ADD in stage 3 meets a write to the same entry, or to that entry minus 16,
  one or two cycles after the read was issued. ADD tones are four cycles
  apart, REWRITE reads run at most two queue entries ahead of their writes,
  the entries of one job are distinct, and two capture jobs of a channel are
  at least one transform (1,806 cycles) apart, so the combiner never makes
  that pattern. A scratch monitor over all eight runs counted no such match
  in 5,208 accumulator reads.
* The butterfly's bound ``rounded < -32768`` reads only bits 16 and 15,
  since the constant's low 15 bits are zero, so bit 13 stuck at 1 changes
  nothing. This is reasoning, not a proof, and the tool's proof did not
  decide it. No run drives a butterfly result past full scale, so the
  butterfly's saturation itself is reached only in the FFT unit bench.
* The combiner phase angle is written in the LOAD state before the sine
  table reads it, and every path to SINE or COSINE passes through LOAD after
  the reset, so the angle's reset value never reaches an output.
* The two test enables with test_mode stuck (one per draw) differ only when
  scan_en is high and test_mode low, which the integration document rules
  out in operation. [[inserted]] holds both at 0, and the analysis that
  would set such a mutant aside did not finish.

Sign-off's draw keeps its survivors 18 and 21 (above) and 92, 97, 99 and
101 in control logic (run mut-2). Mutant 92 stops the FFT scheduler's
deadline count, so the engine then orders waiting jobs by grid and channel
alone. The order differs only when two jobs wait together at a start and
channel 1's was first on the same grid, or the 3.75 kHz job has waited
25,156 cycles longer than the other. With beats at least 3 cycles apart, a
channel's captures come at least 48 cycles (15 kHz) or 96 cycles (3.75 kHz)
apart, so a job lasts at most about 1,885 or 4,197 cycles, while two symbols
of one 15 kHz channel end at least 6,576 cycles apart. Two jobs therefore
wait together only when both symbols end in the same cycle, where both
orders agree. A scratch monitor in a copy of the scheduler, over all 20 runs
of both benches, found no start at which the mutant would choose another
job, and the mutant passes all eight runs of the second bench. The FFT unit
bench's order_256, which writes a capture every 16 cycles, catches it.

Weaknesses found while writing the runs:

* Under Verilator 5.046 a process's ``srandom`` is lost at its first delay,
  so every +seed gave the same stimulus. The bench now passes the seed to
  ``$urandom``, as the locked bench does, and the counts of checks change
  with the seed (restart: 596,543 at seed 1, 596,195 at seed 2). All eight
  runs pass with seeds 1 to 4. With the new seed 1, the restart run catches
  mutant 3 and restart_0 both channel-0 busy mutants at every stop shift
  from 0 to 96 cycles in steps of 4 (25 shifts each), and the unchanged RTL
  passes both runs at all 25. Sign-off's mutants check on that bench, at
  commit a91c0ee, gives the same counts and survivors in both draws as
  mut-6 and mut-6s2 (runs mut-7, 1100 s, and mut-7s2, 1344 s, -j 4 each),
  with coverage at 99.20% of lines and 98.87% of branches. After two shared
  tasks were folded together at commit bd8bb83, every run prints the same
  check counts at seeds 1 and 2, and sign-off's bench and coverage checks
  pass again with the same coverage (run cov-8).
* The interface requires at least 4 idle ring cycles between frames, and it
  also defines a busy answer for a read fewer than 3 idle cycles behind a
  write. ring_slots drives that case, and the two frame-claim mutants show
  only there. The data bytes of a busy read are not specified, so the run
  masks them.
* late_drop catches the reader's retry only if the stall ends within about
  150 cycles of the point derived from the store and drain lengths.
* The stop rounds catch the busy mutants for stop shifts from 0 to 96
  cycles. Outside that range, or with another stop spacing, the distances
  would have to be chosen again.
* A slope error below about 2^12 per symbol does not show through the
  1/1024-turn sine table.

One top-level bench (fn-1, seeds-1, faults-1)
---------------------------------------------------

Release 1.1.1 folds the second top-level bench into tb/. The top module
holds the design once and two scenario engines, each a module of its own:
the bench that checks against the transmitted symbols (the former locked
bench) and the bit-exact bench (the former tests/top). Sign-off allows
twelve runs, so a run takes one scenario of the first engine and then, in
eight of the twelve, one of the second. Each scenario starts from its own
power-on reset and prints its own check count, and a failed check ends the
run. Only the active engine sees clock edges, and the top copies its
outputs to the design's inputs. The bit-exact engine starts at a core clock
edge where both clocks stand as at its own time 0, so its scenarios see the
clock edges they were written for.

=====================================  ==================================
Run                                    Scenarios
=====================================  ==================================
test=workload,seed=1                   workload
test=multitone,saturation,seed=1       multitone, then saturation
test=single_tone,grid_3k75,seed=1      single_tone, then grid_3k75
test=narrowband,two_slot,seed=1        narrowband, then two_slot
test=lte_m,late_drop,seed=1            lte_m, then late_drop
test=grants,registers,seed=1           grants, then registers
test=backpressure,seed=1               backpressure
test=ring,ring_slots,seed=1            ring, then ring_slots
test=resets,seed=1                     resets
test=resets,seed=2                     resets
test=handshake,restart,seed=1          handshake, then restart
test=passthrough,restart_0,seed=1      passthrough, then restart_0
=====================================  ==================================

Every check of both benches stays with its tolerance. The first engine's
checks now count themselves, and each bit-exact scenario gives the check
count of its own run in the second bench to within 108 checks and 24 core
cycles at seed 1 (restart: 596,435 against 596,543). The difference comes
from the design state that the first scenario leaves in the SRAMs and from
the order in which the simulator runs processes in one time step.

Sign-off's function checks on this bench alone (run fn-1, `signoff run
signoff/nbfe.toml --only lock,design,bench,gatesim,coverage,mutants -j 8`
on the working tree just ahead of commit 17d85bc, whose bench differs only
in two edits: an engine reports its end only when no check failed, and the
bit-exact engine sets its idle values at its start):

======================  ==============  ====================  =====
Figure                  fn-1            1.1, both benches     Bar
                                        (mut-7)
======================  ==============  ====================  =====
mutants, all            28 of 30        28 of 30              26
mutants, control        16 of 20        16 of 20              14
lines                   99.20%          99.20%                90%
branches                98.87%          98.87%                90%
gatesim                 24 of 24        n/a                   all
runs together           114 s           54 s and 24 s         40 s
======================  ==============  ====================  =====

The survivors are those of mut-7: 18 and 21 over all modules, 92, 97, 99
and 101 in control logic, with their causes above. The twelve runs take
114 s of simulation together in fn-1, which ran beside other jobs, and 67
to 77 s in the whole and release runs of 1.1.1 (clean-7, release-15a and
release-15b), against sign-off's 40 s. The first bench alone took 54 s in cov-8, the second 24 s,
and a run of the merged bench is slower again than the two scenarios run
apart (workload 4.9 s alone, 6.5 s in the merged bench, on the same busy
machine). The simulated time is what the scenarios need, about 58 ms in
all, at 0.6 to 0.9 ms a second, so the 40 s figure is not met without
cutting scenarios, which this release does not do.

The review draw on the merged bench (run mut-8s2, `--seed 2 -j 4`, on commit
17d85bc's tree) catches 26 of 30 over all modules and 19 of 20 in control
logic, as mut-7s2 did with both benches. Its survivors are mut-7s2's:
accumulator 0's history address bit 4 (0), a combiner reader gate's test
enable with test_mode stuck at 1 (9), the butterfly's bound bit 13 (11) and
the combiner phase angle's reset (28) over all modules, and the FIR line
gate's test enable with test_mode stuck at 0 (98) in control logic. Their
causes stand above, under the review draw of mut-6s2: the history address
by reasoning and a scratch monitor, the bound bit and the angle reset by
reasoning, none of them proved, and the test enables by the integration
document's rule that scan_en stays low in operation.

Every run passes with seeds 1 to 4 (run seeds-1, 44 runs of the final
bench text, 4 at a time). `make bench-faults` now plants 152 faults in the
merged bench (run faults-1): the 69 of the bit-exact engine and 83 in
the first engine, one for each of its 77 checks and one more for each
further limit in four of them. Each makes its expectation wrong, mostly by
moving an expected value or tightening a tolerance below what the clean
datapath reaches (the error vector to 0.1% against 0.19%), and where a check
has no expected value, by inverting its verdict. All 152 runs end BENCH
FAIL and the 12 unchanged runs BENCH PASS (164 runs, 0 not as expected,
about 2.5 minutes at 4 runs side by side). The scenario-order checks of the
top module and the unknown-scenario branch of the first engine are
sequencing, not expectations of the design, and carry no fault.

Weaknesses found while merging:

* A multiplexer from the two engines to the design's inputs, written as a
  continuous assignment, reached the asynchronous resets only at the next
  clock edge in Verilator 5.046, and the passthrough scenario failed on
  grant_ready during a reset pulse that the design had not yet seen. A
  process now copies the inputs.
* `ref` ports, which would let both engines write the design's inputs
  directly, built but lost writes in the same simulator (the core reset
  never released), so the bench does not use them.
* A failed check in a bit-exact scenario's last step set the scenario done
  in the same time step, and the top then printed BENCH PASS after BENCH
  FAIL. Sign-off fails such a run, since it reads BENCH FAIL anywhere in the
  log, but the log read wrongly. An engine now reports its end only when no
  check has failed, and planted fault 44 shows it.
