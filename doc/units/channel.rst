Channel front end
~~~~~~~~~~~~~~~~~

Each extraction channel, ``nbfe_channel``, takes every DFE beat while it is
enabled, mixes both antennas to DC with its own oscillator, decimates them by
16 (15 kHz grid, 1.92 Msps) or 32 (3.75 kHz grid, 0.96 Msps), drops the cyclic
prefix and writes the useful samples of each symbol into the filling half of
its two capture macros. It contains five units on one gated clock:
``nbfe_symbol_timer``, ``nbfe_nco``, ``nbfe_mixer``, ``nbfe_decimator`` (with
``nbfe_decimator_integrator``, ``nbfe_decimator_fir`` and the generated tap
table ``nbfe_decimator_taps``) and ``nbfe_capture_writer``.

Ports
^^^^^

=============  =====  ======  ==========================================================
Port           Dir    Width   Function
=============  =====  ======  ==========================================================
beat_valid     in     1       DFE beat, at least 3 cycles apart
beat_data      in     64      {Q1, I1, Q0, I0}, read in the beat cycle only
beat_sf        in     1       first beat of a subframe
beat_count     in     15      beat index in the subframe, 0 to 30,719
cfg_enable     in     1       CH_CTRL.enable
cfg_grid       in     1       CH_CTRL.grid, read when the channel starts
cfg_mix_word   in     32      MIX_WORD
cfg_sym_word   in     32      SYM_WORD
cap_wr_valid   out    1       write of one useful sample to both antennas' macros
cap_wr_addr    out    9       half x 256 + sample index
cap_wr_data    out    2 x 32  {Q, I} of antenna 0 in element 0, antenna 1 in element 1
slot_start     out    1       pulse one cycle after the first beat of a slot
sym_done       out    1       pulse one cycle after the last write of a symbol
sym_half       out    1       half written by the symbol, valid with sym_done
sym_index      out    3       symbol in the slot (0 to 6), valid with sym_done
sym_theta      out    16      symbol phase of the symbol, valid with sym_done
enabled        out    1       the channel runs
grid           out    1       grid latched at the start
test_mode      in     1       with scan_en, opens every clock gate of the channel
scan_en        in     1       scan shift
=============  =====  ======  ==========================================================

cap_wr_valid, cap_wr_addr, slot_start, sym_done, sym_half, sym_index,
enabled and grid are flip-flop outputs. cap_wr_data comes from the
decimator's output registers and is valid in the write cycle and for at least
20 cycles after it. sym_theta comes from the oscillator's theta register and
is valid from sym_done until the next symbol's first useful beat.

Enable and clock
^^^^^^^^^^^^^^^^

The channel's clock is stopped by one ``nbfe_clock_gate``, the unit gate. Its
enable, unit_enable, is cfg_enable OR enabled OR busy, where busy is high while
any beat, CIC sample, FIR pass or output pulse is still in the pipeline. Its
test enable is test_mode AND scan_en. The register banks listed in Clock
gating have gates of their own, and every other flip-flop runs on the unit
gate's output.

The channel starts in the first cycle in which cfg_enable is high and the
pipeline is empty. That edge sets enabled, latches cfg_grid, clears both phase
accumulators and clears the CIC integrators. A beat is taken when beat_valid
and enabled are both high, so the first beat taken is the first one at least
one cycle after cfg_enable rose and the pipeline drained. When cfg_enable falls, enabled falls at the
next edge and later beats are ignored. The beats already taken run through
the decimator, but no write, sym_done or slot_start is produced once enabled
is low. The clock stops at most 64 cycles after cfg_enable fell, and every
output pulse is then low.

The comb delays and the FIR delay lines keep their contents while the channel
is disabled. The first few outputs after a new start therefore depend on the
samples taken before it. The reference model keeps the same state, so the
outputs stay bit-exact. A partly written symbol is abandoned at a disable
without sym_done, and the next symbol is written into the same half.

Symbol timing
^^^^^^^^^^^^^

Slot starts are taken from the beats that are taken. On the 15 kHz grid a slot
starts at every beat with beat_sf and at every beat with beat_count 15,360. On
the 3.75 kHz grid a slot starts at the first beat with beat_sf after the
start and at every second beat_sf after that. slot_start pulses in the cycle
after such a beat.

The timer divides the slot into steps of R beats (R = 16 or 32) from its first
beat. Counting from the first slot start after the start, it marks the first
useful beat of symbol l, which is the first beat of step k_l = 10 + 137 l
(15 kHz) or k_l = 8 + 264 l (3.75 kHz), that is beat s_l = R k_l of the slot.

The decimation blocks are R beats long and lag the steps by the block offset
D, which is 7 beats on the 15 kHz grid and 15 beats on the 3.75 kHz grid.
Block m of a slot holds beats R m + D to R m + D + R - 1, and the position in
the block is (beat_count - D) modulo R, since both slot lengths are multiples
of 32. The offset aligns the samples with the symbols (see Sample alignment).
Block 0 is the first block that starts after the slot's first beat. The timer
marks it, and the mark travels with the decimator's output for that block. A
start clears the mark, so a block marked before a disable never tags an
output after the next start.

beat_count holds at 30,719 from a core reset until the first strobe (Control
units, DFE input), so a channel enabled before that strobe sees no slot start,
no step and no block end until it. Its first slot then starts at the strobe,
exactly as for a channel enabled after a strobe.

The timing bench (tests/unit/timing) runs three pairs of DFE receiver and
channel on one DFE stream that goes on through every reset. One pair takes a
300 ns core reset in mid-traffic and one is released from power-up, both at
beat 5,000 of a subframe, and each is enabled at 15 kHz 4 us later, before
the next strobe. Each must start its slots at that strobe and 15,360 beats
later, with the latency measured on a reference pair enabled after a strobe,
and every capture write and sym_done of both slots must equal the
reference's cycle for cycle. The samples are zero between the early enables
and the reference's enable, because the CIC integrators' rounding makes an
output depend by one LSB on when the channel started, and MIX_WORD and
SYM_WORD are multiples of 2^18 so that oscillators started 16,384 beats apart
stay in step.

Oscillator
^^^^^^^^^^

The mixing accumulator and the symbol accumulator are 32 bits wide. A beat
uses the value that the accumulator holds when the beat arrives, and then
each accumulator adds its word. The n-th beat after the start (n from 0)
therefore has the mixing phase p = n x MIX_WORD mod 2^32.

Sine and cosine come from one ``nbfe_sine`` instance. The sine of the top 10
bits of p is registered in the beat cycle, and the cosine, the table at those
bits plus 256, in the next cycle. Both are valid in the cycle after that
(``valid`` of ``nbfe_nco``, the oscillator checkpoint) and hold through the
following cycle.

At the first useful beat of a symbol the top 16 bits of the symbol
accumulator, before that beat's addition, are latched into theta. theta is
reported as sym_theta with that symbol's sym_done, which always comes before
the next symbol's first useful beat (at least six blocks earlier). The latch
stays at the first useful beat and does not follow the block offset.

On the 3.75 kHz grid the UE's phase does not advance over the guard period at
the end of each slot (TS 36.211, Physical channels and modulation, NPUSCH
baseband signal generation). On the guard beats, beats 59,136 to 61,439 of
each of the channel's slots (beat_count 28,416 to 30,719 in the slot's second
subframe), the symbol accumulator adds 2^18, half a subcarrier, in place of
SYM_WORD. Over a slot it therefore advances by 59,136 x SYM_WORD + 2,304 x
2^18 modulo 2^32. The symbol timer sets its guard flag at the beat ahead of
each guard beat, which relies on beat_count advancing by one a beat. On the
15 kHz grid every beat adds SYM_WORD.

Mixer
^^^^^

The mixer multiplies each sample x = I + jQ by cos(2 pi p) - j sin(2 pi p),
with the table values c and s:

.. math::

   I' = \mathrm{sat}\left(\left\lfloor \frac{I c + Q s + 2^{14}}{2^{15}} \right\rfloor\right),
   \qquad
   Q' = \mathrm{sat}\left(\left\lfloor \frac{Q c - I s + 2^{14}}{2^{15}} \right\rfloor\right)

where sat limits to -32,767 .. 32,767. The symmetric limit keeps the
decimator's full-scale output inside its 17-bit FIR input (see below).

Four 16 x 16 multipliers are shared by the antennas. Their factors are the
mixer's sample register (antenna 0 loaded in the cycle the oscillator output
becomes valid, antenna 1 in the next) and the oscillator's sine or cosine
register. Each multiplier is an ``nbfe_combiner_multiplier`` with its enable
tied high. It registers the two 16 x 8 partial products of the sample with
the signed upper byte and the unsigned lower byte of the table value, then
registers their shifted sum as the 32-bit product, so a multiply spans two
register stages after its factors. The two complex sums with the rounding
constant have a register stage of their own, and the saturation has one more.
The sums fit 32 bits because no table value reaches -32,768. The mixer
delivers antenna 0 six cycles after the beat and antenna 1 seven cycles after
it.

Decimator
^^^^^^^^^

The decimator is a third-order CIC decimating by 8 (15 kHz) or 16 (3.75 kHz),
followed by an 8-tap FIR decimating by 2. The four streams (I0, Q0, I1, Q1)
share the adders as follows.

* The integrators form two chains (I and Q) of three adders. Each stage keeps
  both antennas in a register pair that swaps on every update, and stage k
  updates antenna 0 in cycle k - 1 after the mixer output and antenna 1 in the
  cycle after that. A stage adds the value that the stage before it produced
  for the same beat.
* At the last beat of each CIC block the four stage-3 values are captured
  ten cycles after the beat. One subtractor then runs the comb, one stage of
  one stream a cycle, through a 12-entry delay ring.
* Each comb output enters its stream's 8-entry delay line. After the odd
  sample of an output block (the second CIC sample) one multiplier runs eight
  cycles per stream, streams in order I0, Q0, I1, Q1.

The 16-bit mixer output is shifted left by 3 on the 15 kHz grid, so the CIC
gain is 2^12 on both grids. Weights in the table are in units of the mixer
output LSB on the 3.75 kHz grid, so the FIR output, at weight 2^12, has unity
gain. The registers are pruned as follows, and a truncation drops the LSBs of
the value passed on (floor).

====================  =====  ===========  ================================================
Register              Bits   LSB weight   Update
====================  =====  ===========  ================================================
integrator 1          29     1            + mixer output x 8 or x 1, modulo 2^29
integrator 2          26     2^3          + integrator 1 bits 28:3, modulo 2^26
integrator 3          23     2^6          + integrator 2 bits 25:3, modulo 2^23
capture, comb         22     2^7          capture takes integrator 3 bits 22:1, three
                                          differences modulo 2^22
FIR delay line        17     2^11         comb output bits 21:4, saturated to
                                          -65,536 .. 65,535
FIR accumulator       34     2^-4         start value 47,795, then + tap x sample
FIR output            16     2^12         accumulator bits 33:16, saturated to
                                          -32,767 .. 32,767
====================  =====  ===========  ================================================

The pruning keeps each stage's truncation noise at the output below one sixth
of the FIR input truncation (Hogenauer's rule for 2N = 6 error sources, worked
out for R = 16). Every truncation before the combs meets at least one more
comb than integrator, so its mean does not reach the output. The MSB is bit
28 of the raw scale, one bit above the full-scale CIC output, so the modular
arithmetic never wraps a result even with the truncation errors added.

The FIR output for the odd CIC sample n is

.. math::

   y = \mathrm{sat}\left(\left\lfloor \frac{47795 + \sum_{k=0}^{7} h_k \, x[n-k]}{2^{16}} \right\rfloor\right)

with the Q15 taps h = (-1415, -1942, 4713, 14673, 14673, 4713, -1942, -1415).
The start value is 2^15 for rounding plus 15/32 of the tap sum (32,058), the
mean error of the 4-bit truncation at the FIR input. The taps are a weighted
least-squares fit at 3.84 Msps with the pass band to 540 kHz following the
inverse CIC droop and the band from 1.38 MHz to 1.92 MHz driven to zero
(stop band weight 3). They are written into ``nbfe_decimator_taps`` by the
script ``scripts/decimator_fir.py``. The same taps serve both grids.

In a pass the delay line rotates eight times and the multiplier reads its end,
oldest sample first, so step k uses tap h_k. Inserting a sample drops the
oldest one. The multiplier's factors are registers and its product is
registered, followed by the accumulation stage and the output stage.

On the 15 kHz grid with beats 3 cycles apart the passes of one output end
only just before the next even CIC sample reaches the comb. The comb
therefore waits before a stream whose pass is still pending, which can delay
an even sample by up to 3 cycles. Odd samples never wait, so every output
appears 50 cycles after the last beat of its block.

Response and group delay
^^^^^^^^^^^^^^^^^^^^^^^^

The figures below are measured on the reference model with complex tones of
amplitude 30,000, by the response program of ``make unit`` at commit
497a6fe. Flatness is the spread of the gain over the pass band. Alias
rejection is the lowest ratio of the smallest pass band gain to the gain at
any frequency that folds into the pass band (within the band's half width of a
multiple of the output rate, up to 15.36 MHz). The unit testbench checks
them.

==================  ==========  =========  ===========  ================
Grid                Pass band   Flatness   Gain         Alias rejection
==================  ==========  =========  ===========  ================
15 kHz, 72 tones    +-540 kHz   0.74 dB    -0.53 dB     43.0 dB
15 kHz, 12 tones    +-90 kHz    0.06 dB    -0.19 dB     61.4 dB
3.75 kHz, 48 tones  +-90 kHz    0.21 dB    -0.19 dB     59.4 dB
3.75 kHz, 72 tones  +-135 kHz   0.36 dB    -0.19 dB     59.5 dB
==================  ==========  =========  ===========  ================

The gain column is the lowest gain in the band. The filter has linear phase.
Its group delay from an input beat to the last beat of the output block is
38.5 beats on the 15 kHz grid (10.5 in the CIC, 28 in the FIR) and 78.5 beats
on the 3.75 kHz grid (22.5 and 56). Output m of a slot ends at beat
R m + D + R - 1 and is therefore centred on beat 16 m - 16.5 or 32 m - 32.5 of
the slot.

Capture
^^^^^^^

The capture writer counts decimator outputs from output 0 of the first slot
after the start. Sample n of symbol l is output k_l + 1 + n, so the writer
skips the outputs below.

==================  =============  =============  ============  =============
Grid                Slot           Skipped ahead  Useful part   Skipped after
                    (outputs)      of symbol l    (outputs)     symbol 6
==================  =============  =============  ============  =============
15 kHz              960            10 (l = 0),    128           none
                                   9 (l > 0)
3.75 kHz            1,920          8              256           72
==================  =============  =============  ============  =============

Sample n is written to address h x 256 + n of both macros in one cycle, where
h is the filling half. The write comes 51 cycles after the last beat of the
sample's block. sym_done follows the symbol's last write by one cycle with
the half, the symbol index and theta, and h then changes. Halves alternate
symbol by symbol from reset and are not reset by a start. Symbol 6 of a 15
kHz slot ends with output 0 of the next slot, so its sym_done comes 22 beats
and 52 cycles after that slot's first beat, after its slot_start.

The writer follows the slot timing found at the first slot after the start.
It assumes a strobe every 30,720 beats, as the interface requires.

Sample alignment
^^^^^^^^^^^^^^^^

Sample n of symbol l is centred on beat s_l + R n - 0.5 of the slot, half a
beat ahead of its ideal instant. The block offset is chosen for this. Output m
is centred on beat R m + D + R - 1 - G, with G the group delay, and D is the
offset from 0 to R - 1 that leaves D + R - 1 - G half a beat short of a
multiple of R.

==========  ====  ==========  ====  ================  ================
Grid        R     G (beats)   D     D + R - 1 - G     Centre of sample
==========  ====  ==========  ====  ================  ================
15 kHz      16    38.5        7     -16.5             s_l + 16 n - 0.5
3.75 kHz    32    78.5        15    -32.5             s_l + 32 n - 0.5
==========  ====  ==========  ====  ================  ================

The half beat remains because both group delays end in one half. The offsets
8 and 16 would leave it as a lag instead, and the lead is kept so that the
samples stay on the cyclic prefix side. A lead of e samples appears in bin k
of an N-point FFT as the phase -2 pi e k / N, the same on every symbol. The
combiner leaves this phase in place, and at these sizes it needs no
correction.

==========  =====  ==============  ================  ===================
Grid        N      Lead            Phase at bin 36   Phase at bin N / 2
==========  =====  ==============  ================  ===================
15 kHz      128    0.031 samples   -3.16 degrees     -5.63 degrees
3.75 kHz    256    0.016 samples   -0.79 degrees     -2.81 degrees
==========  =====  ==============  ================  ===================

The unit testbench checks the alignment in two ways. In the reference model
an impulse at the first useful beat of each symbol of a slot must have its
captured response centred 0.5 beats after sample 0, to within 0.1 beats. In
the RTL a tone on each antenna, near the two edges of the 72-tone pass band,
must give captured samples 0.5 beats ahead of the ideal instants, to within
0.05 beats, measured from the phase difference of the two tones over each
symbol.

Latency
^^^^^^^

Cycles are counted from the cycle in which the named beat has beat_valid high.

=================================================  ======
Event (counted from)                               Cycle
=================================================  ======
slot_start (first beat of the slot)                1
sine and cosine valid (the beat)                   2
mixer output, antenna 0 and antenna 1 (the beat)   6, 7
integrator 3 of antenna 1 updated (the beat)       9
CIC capture (last beat of the CIC block)           10
decimator output valid (last beat of the block)    50
cap_wr_valid (last beat of the block)              51
sym_done (last beat of the symbol's last block)    52
=================================================  ======

Clock gating
^^^^^^^^^^^^

A register bank that loads under one condition and holds otherwise has its own
``nbfe_clock_gate`` in place of hold multiplexers. A bank gate is fed from the
channel's ungated clock and its enable is unit_enable AND the bank's load
condition, so no flip-flop sits behind more than one gate. The test enable of
every gate is test_mode AND scan_en, so scan shift clocks every flip-flop and
capture uses the functional enables. A bank loads at the edge that ends a
cycle in which its enable is high, as it did through its multiplexers, and
every output is cycle-exact with the multiplexer form.

Each channel has the 13 bank gates below with 1,222 flip-flops. The table
gives the flip-flops of one gate, and each delay line has a gate of its own. The share is the fraction of the channel's running cycles in
which the bank loads, worked out from a beat every 3.8 cycles on the 15 kHz
grid. It is an estimate, not a measurement. On the 3.75 kHz grid the banks
from the CIC capture onwards load half as often.

==============================  =========================  =====  ==============================  =====
Gate                            Registers                  Flops  Load condition                  Share
==============================  =========================  =====  ==============================  =====
u_symbol_timer.u_step_gate      countdown, symbol          12     beat AND step_first             1.6%
u_nco.u_phase_gate              mix_phase, sym_phase       64     start OR beat                   26%
u_nco.u_beat_gate               sine, beat_phase, theta    42     beat                            26%
u_nco.u_cosine_gate             cosine                     16     cosine_due                      26%
u_mixer.u_sample_gate           sample                     64     beat                            26%
u_decimator.u_capture_gate      captured, captured_odd,    90     capture_pipe[9]                 3.3%
                                captured_tag
u_decimator.u_comb_gate         comb_delay, comb_work,     292    comb_step                       39%
                                comb_stage, comb_stream,
                                insert_stream
u_fir.g_ring[s].u_line_gate     line                       136    insert into stream s, or        16%
                                                                  pending[s] AND pass_stream = s
u_fir.u_output_gate             out_data, out_tag          65     valid_pipe[2] AND last_pipe[2]  6.6%
u_capture_writer.u_sample_gate  writing, skip, position,   33     enabled AND sample_valid        1.6%
                                symbol, half, wr_addr,
                                sym_half, sym_index
==============================  =========================  =====  ==============================  =====

Some registers under a bank gate load under a narrower condition and keep a
multiplexer for it. countdown holds at a step with nothing to count and symbol
changes only at a slot start or a first useful beat. theta loads at a first
useful beat only, under the beat gate, because useful_start decodes about 30
register bits and is kept out of gate enables. comb_stream and insert_stream
change at the last comb stage of a stream, each output register at the end of
its own stream's pass, and the capture writer's registers only in the states
named in Capture.

Every enable is a decode of the channel's own registers and of the DFE
receiver's beat_valid and beat_count registers, through AND and OR, the
selection of pending by the 2-bit pass_stream and equality compares of
counters with constants. None comes from an adder, a multiplier, a macro
output, a port or the ring_clk domain, and ring_rst_n clears none of its
sources. The deepest are the enables with start, whose busy term is an OR of
about 30 flags. The four streams' output registers share one gate, because at
their rate four gates would cost more clock power than the multiplexers they
remove.

These flip-flops keep the unit gate's clock:

* banks of one to three flip-flops, which keep their multiplexers because a
  gate costs more than it saves: enabled, grid, guard, synced, mid_slot,
  slot_seen and first_block of the timer, comb_active, pending, pass_tag and
  the capture writer's synced
* the integrator stages (head1 to head3 and tail1 to tail3 of both
  integrators, 312 flip-flops), the FIR accumulator (34), pass_step and
  pass_stream (5), which load in about half the cycles on the 15 kHz grid
  (two mixer outputs per beat), so they count as banks that load in most
  cycles and keep their multiplexers
* registers without an enable, which load in every cycle of the channel clock:
  front_pipe, the decimator's capture, odd and tag pipes, the mixer's factors,
  products, sums and outputs, the FIR's factors, product and flag pipes, and
  the output pulses

The unit testbench counts the clock edges of every bank gate and compares them
with the loads that the beats, starts, CIC samples and outputs call for. It
also changes beat_data in every cycle without a beat.

Size
^^^^

A Yosys synthesis of the channel with its hierarchy kept (Booth multipliers,
typical SG13G2 library), made outside the flow and recorded with commit
497a6fe, gives the unit counts below. They are estimates on the typical
library only. The channel row comes from a flat synthesis, which removes a few
constant and duplicate registers across unit boundaries. The flow's own
synthesis replaces these counts in the unit count.

======================  ======  =====  ==========================================
Unit                    Cells   Flops  Main contents
======================  ======  =====  ==========================================
symbol timer            135     18     block countdown, symbol count
oscillator              1,266   124    two 32-bit accumulators, sine table
mixer                   6,606   491    four 16 x 16 multipliers in two stages
decimator               6,039   1,464  six integrator adders, comb, FIR with a
                                       17 x 16 multiplier, 544 delay-line flops
capture writer          165     37     counters, address
channel                 13,284  2,125  including the clock gate
======================  ======  =====  ==========================================

The channel is about two thirds above the first estimate of 8,000 cells (since
re-planned in the Size section), because the library has neither a full adder
nor an enable flip-flop. At that commit every enabled register bit cost a
multiplexer, and the FIR delay lines alone (four streams of eight 17-bit
samples) took about 1,100 cells. The bank gates remove most of these
multiplexers. The two-stage multipliers add about 1,900 cells to the mixer, of
which about 600 are the multiplexers of their tied enables, which a
hierarchical synthesis keeps.
