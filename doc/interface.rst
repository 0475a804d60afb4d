Eleuthera-NBFE interface
========================

``nbfe`` takes the DFE stream of two antennas and the grants, and returns
the combined resource elements of each repetition set on the demodulator
stream. It also carries the wideband PUSCH bus from its west edge to its east
edge and is configured over the register ring. Its ports and registers are
given here fully enough for a testbench to be written without the RTL.
Timing is given in cycles of the clock named in each table. All multi-bit
fields are unsigned unless marked signed, and signed fields are two's
complement.

Ports
-----

=====================  =====  ========  ==========  ============================================
Port                   Dir    Width     Clock       Function
=====================  =====  ========  ==========  ============================================
core_clk               in     1         (clock)     core clock, 122.88 MHz
core_rst_n             in     1         async       core reset, active low
ring_clk               in     1         (clock)     register ring clock, 25 MHz
ring_rst_n             in     1         async       ring reset, active low
dfe_tvalid             in     1         core_clk    DFE beat valid
dfe_tdata              in     64        core_clk    DFE beat, both antennas
pt_in                  in     129       core_clk    wideband PUSCH bus, west side
pt_out                 out    129       core_clk    wideband PUSCH bus, east side
demod_tvalid           out    1         core_clk    demodulator stream valid
demod_tlast            out    1         core_clk    last beat of a repetition set
demod_tdata            out    64        core_clk    header or resource element
demod_tready           in     1         core_clk    demodulator ready
grant_valid            in     1         core_clk    grant word valid
grant_data             in     32        core_clk    grant word
grant_ready            out    1         core_clk    grant word accepted
sf_strobe              in     1         core_clk    subframe strobe
ring_in_valid          in     1         ring_clk    ring byte valid, upstream
ring_in_data           in     8         ring_clk    ring byte, upstream
ring_out_valid         out    1         ring_clk    ring byte valid, downstream
ring_out_data          out    8         ring_clk    ring byte, downstream
test_mode              in     1         static      test mode, 0 in operation
scan_en                in     1         core_clk    scan shift enable, 0 in operation
scan_in                in     12        core_clk    scan chain inputs (chain 11 on ring_clk)
scan_out               out    12        core_clk    scan chain outputs (chain 11 on ring_clk)
=====================  =====  ========  ==========  ============================================

Every input except demod_tready is registered at the pin, and every output
comes straight from a register. demod_tready drives the load enables of the
two-entry output slice directly, so a beat is transferred in every cycle in
which demod_tvalid and demod_tready are both high.

DFE stream
----------

A beat is one sample of both antennas at 30.72 Msps. Beats are at least 3
core_clk cycles apart and cannot be refused (there is no ready). The mean
spacing over every 2,048 consecutive beats must be at least 3.8 cycles. At
30.72 Msps it is 4.0 cycles.

=========  ===================================
Bits       Field
=========  ===================================
15:0       antenna 0, I (signed)
31:16      antenna 0, Q (signed)
47:32      antenna 1, I (signed)
63:48      antenna 1, Q (signed)
=========  ===================================

Subframe strobe
---------------

sf_strobe is high for one cycle, in the same cycle as the dfe_tvalid of the
first beat of a subframe. A subframe is 30,720 beats. The strobe is
required at every subframe. A strobe without a beat in the same cycle is
ignored. After a core reset the block has no symbol timing until the first
strobe, and the beats before it belong to no slot, because the stream goes on
through the reset and its first beat can fall anywhere in a subframe. A
channel enabled before that strobe starts its first slot there. Beats counted from the strobe define the symbol timing of TS 36.211
(Physical channels and modulation, SC-FDMA baseband signal generation). The
beat index ``s`` below counts from 0 at a slot's first beat.

15 kHz grid. A slot is 15,360 beats, and a subframe holds two slots, the
first starting at the strobe. Symbol ``l`` (0 to 6) has a cyclic prefix of 160
beats for ``l = 0`` and 144 beats otherwise, then 2,048 useful beats. Its first
useful beat is ``s = 160 + 2192 l``.

3.75 kHz grid. A slot is 61,440 beats (two subframes). A channel's slots
start at the first strobe after the channel is enabled and at every second
strobe after that. Symbol ``l`` has a cyclic prefix of 256 beats and 8,192
useful beats, and its first useful beat is ``s = 256 + 8448 l``. The last 2,304
beats of the slot are a guard period.

Symbol 3 of each slot (15 kHz) or symbol 4 (3.75 kHz) carries the DMRS, as for
NPUSCH format 1. The other six symbols carry data.

Grants
------

A grant describes one repetition set: one block of identical transmissions on
one channel. It is two 32-bit words, word 0 first, each transferred in a cycle
in which grant_valid and grant_ready are both high. The grant queue holds four
grants. The block holds at most 4 + 2 x NUM_CHANNELS grants (eight with two
channels), each from the cycle in which its word 0 is taken until its header
enters the demodulator stream's output stage, which holds two beats (the one
on demod_tdata and one behind it). grant_ready is low while the queue
is full, while one more grant would exceed that count, and while the core is
in reset, including the release cycles of the reset synchronizer. The count is
reached only while headers wait for the stream. Grants then wait at the port,
and a grant already taken is never delayed by the stream.

Word 0:

=========  ==================  ==============================================
Bits       Field               Meaning
=========  ==================  ==============================================
1:0        channel             extraction channel, 0 to NUM_CHANNELS-1
3:2        reserved            0
11:4       first_bin           signed FFT bin of the first tone
18:12      tones_m1            tones minus 1 (1 to 72 tones)
22:19      slots_m1            slots per transmission minus 1 (1 to 16)
23         reserved            0
31:24      tag                 returned in the set's header
=========  ==================  ==============================================

Word 1:

=========  ==================  ==============================================
Bits       Field               Meaning
=========  ==================  ==============================================
8:0        block_m1            transmissions in the set minus 1 (1 to 512)
31:9       reserved            0
=========  ==================  ==============================================

Tone ``t`` (0 to tones-1) of the set is FFT bin ``(first_bin + t) mod N``,
where N is 128 on the 15 kHz grid and 256 on the 3.75 kHz grid. The number of
resource elements (REs) in the set is ``tones x 6 x slots``. RE ``e`` belongs
to slot ``e / (6 tones)`` of the transmission, data symbol ``(e / tones) mod
6`` of that slot (the DMRS symbol is skipped in the count) and tone ``e mod
tones``.

A multi-tone NB-IoT transmission is one two-slot resource unit, so slots is 2
and block_m1 is the identical-transmission count minus 1. The scrambling
changes between blocks, so every block is granted on its own. A single tone is
phase-continuous and has a block length of 1. Resource units and the total
repetition count are resolved into grants by the MAC.

Grants are taken from the queue in order. The head grant is dispatched when
its channel is idle or its running set has entered its last slot, so that
sets can follow each other in consecutive slots. A grant for a busy channel waits at the
head, and grants behind it wait too. A dispatched set starts at the next slot
boundary of its channel. The grant is refused, and its header is sent alone,
when any of these holds:

* channel is NUM_CHANNELS or more, or the channel is disabled,
* tones are more than 72,
* the set has more than 512 REs.

RE counts are multiples of 6, so the largest accepted set is 510 REs (for
example 17 tones and 5 slots) and the smallest refused one is 516 REs. A
refused grant leaves the queue at once, and its header waits for the stream in
a refused header queue, so a refusal never holds the grants behind it.

Demodulator stream
------------------

Each set leaves as one header beat followed by its REs in order of ``e``. The
last beat has demod_tlast high. A refused or dropped set is sent as its
header alone, with demod_tlast high. While demod_tvalid is high and
demod_tready is low, demod_tdata, demod_tvalid and demod_tlast hold.

Header beat:

=========  ==================  ==============================================
Bits       Field               Meaning
=========  ==================  ==============================================
12:0       re_count            REs of the set (also when refused or dropped,
                                saturated at 8,191)
15:13      reserved            0
17:16      status              0 complete, 1 overrun, 2 refused
19:18      channel             the grant's channel field
23:20      reserved            0
31:24      tag                 the grant's tag
63:32      reserved            0
=========  ==================  ==============================================

RE beat: bits 31:0 hold I and bits 63:32 hold Q, both signed. Each is the
sum over the set's transmissions of the combined RE of both antennas. A
combined RE is the sum of the two antennas' FFT outputs after each is
derotated by its own tracked phase.

An RE's magnitude is ``G A (g0 + g1) N``, where ``A`` is the tone's amplitude
at the DFE input, ``g0`` and ``g1`` the antennas' channel magnitudes and ``N``
the set's transmissions. On the 15 kHz grid ``G`` is 0.98 at bin 0 and lies
between 0.94 and 1.03 out to bin 36 either side, and the RE phase follows a
slope of about 0.087 degrees per bin, because the capture window starts half a
beat before the first useful beat (measured on the top-level bench's
workload and LTE-M runs at commit 63f6521, noise-free).

With demod_tready high, the first RE leaves 4 to 7 cycles after its header
and the others follow in consecutive cycles.

Between sets the stream picks the next one in a fixed order: a waiting
refused header first, then the channels in increasing order. Refused headers
leave in grant order, and the headers of a channel in the order of its sets.
When sets of several channels are ready in the same cycle, the lowest channel
is therefore sent first.

Sets and the repetition buffer
------------------------------

A channel's REs accumulate in its 512-entry repetition buffer. The set is
complete when its last transmission's last data symbol has been added. Its
header is then queued for the demodulator stream, followed by the drain of its
REs. The headers of complete and dropped sets wait in a queue of their
channel, so the end of a set never holds back the sets behind it. The buffer is drained once its last RE has been read out, which is a few
cycles before that RE leaves the block. A new set may start on the channel
before the previous one is drained, but its first symbol waits in the capture
buffer until the drain has finished.

Every symbol of a set must have been read from the capture buffer by the time
the channel's next symbol has been captured, because the symbol after that
overwrites it. Otherwise the set is dropped, and its header is sent alone with
status overrun after the previous set. In practice only a waiting first
symbol can miss this. At 15 kHz with the next set granted back to back, symbol
1 of the new set has been captured about 4,400 beats (16,830 cycles) after the
slot boundary. The previous set's header is presented after that set's last
transform and job, and its drain takes one cycle a beat. demod_tready may
therefore stay low for at least 9,700 cycles in all, counted from the first
header presented after the sets end at a slot boundary, without loss, at 15 kHz in the worst case (a 72-tone set with both channels'
transforms ending together), and for about 14,000 cycles after a 17-tone set
of one five-slot transmission when the FFT is otherwise idle. At 3.75 kHz the
bound is above 60,000 cycles. A dropped set frees the channel at once.

The set is also dropped with status overrun when its channel is disabled
while it runs.

Register ring
-------------

The register ring is a daisy chain of nodes on ring_clk. A frame is seven
bytes in consecutive cycles with ring_in_valid high. The node forwards every
byte to ring_out with a latency of 8 ring_clk cycles, so frames leave in the
same form as they arrived, and modifies the bytes of frames that it executes
or that pass it.

=====  =====================================================
Byte   Contents
=====  =====================================================
0      done (bit 7), op (bits 6:5), hop (bits 4:0)
1      register address
2      data bits 7:0
3      data bits 15:8
4      data bits 23:16
5      data bits 31:24
6      status
=====  =====================================================

op is 1 for a read and 2 for a write. A node forwards a frame with done set
unchanged. A frame with done clear and hop not 0 is forwarded with hop
decreased by 1. A frame with done clear and hop 0 is executed: the node sets
done, writes the read data into bytes 2 to 5 for a read (write data is
forwarded unchanged) and writes the status byte.

=======  ========================================================
Status   Meaning
=======  ========================================================
0x00     done
0x01     address not mapped (read data 0, write ignored)
0x02     core in reset (not executed, never executed later)
0x03     busy, an earlier access is still in progress (not executed)
0x04     op not 1 or 2 (not executed)
=======  ========================================================

A read is started when byte 1 arrives and a write when byte 6 arrives, so a
frame cut before its status byte never writes. The access crosses to core_clk
through a request and acknowledge toggle handshake, and completes in at most 3
core_clk cycles plus 3 ring_clk cycles. An access that has not completed when
its first result byte leaves cannot occur while core_clk runs at its
specified rate. The ring master must leave at least 4 idle cycles between
frames. A read that follows a write with fewer than 3 idle cycles between the
frames is answered with status busy. A frame whose ring_in_valid drops before
byte 6 is forwarded as it arrived and is not executed.

Registers
---------

The registers are in the core_clk domain and are 32 bits wide. Fields not
listed read as 0 and ignore writes. Register addresses are given in hex.

=======  ============  ======  =================================================
Addr     Name          Access  Fields
=======  ============  ======  =================================================
00       ID            RO      0x4E424645
01       CONFIG        RO      [1:0] NUM_CHANNELS, [11:8] grant queue depth (4)
02       ERROR         RW1C    [0] grant refused, [4+c] overrun on channel c
10+16c   CH_CTRL       RW      [0] enable, [1] grid (0 15 kHz, 1 3.75 kHz)
11+16c   MIX_WORD      RW      mixing frequency, turns per beat x 2^32
12+16c   SYM_WORD      RW      symbol-referenced frequency, turns per beat x 2^32
13+16c   DMRS_REF      RW      [23:0] twelve 2-bit phase codes
14+16c   LOOP          RW      [3:0] phase gain shift, [7:4] frequency gain shift
15+16c   SET_COUNT     RO      [15:0] sets complete, [31:16] sets dropped
=======  ============  ======  =================================================

``c`` is the channel number. The per-channel registers of channels that do not
exist are not mapped. All writable registers reset to 0 except LOOP, which
resets to 0x30 (phase gain 1, frequency gain 1/8). These gains track a
frequency offset of up to about 950 Hz at 15 kHz. SET_COUNT wraps.

CH_CTRL.grid is read when enable rises. A change of grid while the channel
is enabled takes effect at the next enable. Enabling a channel clears its
mixing and symbol phase accumulators.

MIX_WORD is the phase step per beat of the mixing oscillator. The channel
multiplies each sample by ``exp(-j 2 pi p)``, where ``p`` is the mixing phase
in turns. MIX_WORD includes SYM_WORD.

SYM_WORD sets the phase that is removed from each symbol's REs. The symbol
phase accumulator advances by SYM_WORD on every beat, and its value at each
symbol's first useful beat is removed from that symbol's REs (they are
multiplied by ``exp(+j 2 pi q)`` with ``q`` the latched phase in turns). For
a signal whose phase the UE restarts at every symbol, SYM_WORD is the part of
the mixing frequency that is referenced to the symbol start: half a
subcarrier for NB-IoT multi-tone, and ``(k0 + 1/2)`` times the subcarrier
spacing for LTE-M, where ``k0`` is the LTE subcarrier index (counted from the
carrier centre) that is mixed to bin 0. A single tone ``k`` is
phase-continuous, and after mixing it is a continuous tone at bin ``k``, so
SYM_WORD is ``-k`` times the subcarrier spacing.

On the 3.75 kHz grid, which carries only single tones, the UE's phase does
not advance over the guard period at the end of each slot (TS 36.211,
Physical channels and modulation, NPUSCH baseband signal generation). On the
2,304 guard beats the symbol phase accumulator therefore advances by half a
subcarrier (2^18 per beat, 1,875 Hz) in place of SYM_WORD, which cancels the
step that the continuous mixing leaves at each slot boundary.

DMRS_REF holds the cell's DMRS base sequence. Code ``q`` (bits ``2t+1:2t``)
stands for the phase ``(2q - 3) pi / 4`` of TS 36.211 (Physical channels and
modulation, reference signals for PUSCH, sequences of length 12). Tone ``t``
of a set uses code ``t mod 12``.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Both clocks must run while either
reset is asserted. ring_clk may stop between frames while neither reset is
asserted. core_rst_n must be held low for at least 300 ns and
ring_rst_n for at least 320 ns. These lengths let the other domain see the
reset through its own synchronizer and block the handshake before it is
cleared.

=====================  =================================================================
Reset                  Effect
=====================  =================================================================
core_rst_n alone       core datapath, grant queue, register file and demodulator
                       stream cleared. Running sets are lost without headers.
                       grant_ready and demod_tvalid are low. DFE beats and strobes
                       are ignored. The pass-through bus keeps passing data. Ring
                       frames executed during the reset get status 0x02 and are never
                       executed later.
ring_rst_n alone       ring node cleared, ring_out_valid low, ring input ignored. The
                       core keeps running with its registers unchanged. An access in
                       progress either completes once or not at all.
both                   both of the above.
=====================  =================================================================

The handshake is reset as a unit by either reset. Each domain blocks new
requests or acknowledges as soon as it sees the other domain's reset, and
clears its half of the handshake only after that. A write in the core domain
is therefore done entirely or not at all, and no access is repeated or
invented after a reset.

Frames are answered with status 0x02 until the handshake reopens, which is
at most 163 ns after core_rst_n rises and 200 ns after ring_rst_n rises. Ring
input is ignored for 2 to 3 ring_clk cycles after ring_rst_n rises. A write
that the core executed less than about two ring_clk cycles before a core
reset may also be answered 0x02, and the reset clears its effect either way.

test_mode bypasses the reset synchronizers. With test_mode and scan_en high
every clock gate is open and every flip-flop shifts.

Pass-through bus
----------------

pt_out equals pt_in delayed by exactly two core_clk cycles. The two stages have
no reset, so the bus passes data during and after either reset.

Contention
----------

====================================================  =====================================================
Where requests meet                                   Outcome
====================================================  =====================================================
capture buffer port B, capture write and FFT write    capture write first, the FFT write waits one cycle
capture buffer port A, FFT read and combiner read     FFT read first, the combiner read waits
repetition buffer, accumulator and demod_tx drain     accumulator first, the drain waits
grant for a busy channel                              waits at the queue head, later grants wait behind it
grant queue full, or the block holds its count        grant_ready low
ring access during a core reset                       status 0x02, never executed
sets of several channels ready together               lower channels first, a refused header before them
====================================================  =====================================================
