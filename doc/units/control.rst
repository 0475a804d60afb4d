Control units
~~~~~~~~~~~~~

The control side of the block receives the DFE beats, the grants and the
register ring, and carries the wideband pass-through bus. It consists of four
units: ``nbfe_dfe_rx`` registers the DFE stream and counts beats,
``nbfe_pt_pipe`` holds the two pass-through stages, ``nbfe_ctrl`` queues and
dispatches grants, and ``nbfe_ring_node`` terminates the register ring and
contains the register file. Everything runs on core_clk except the frame
logic of the ring node, which runs on ring_clk. Port behaviour, the register
map and the reset rules are those of the interface specification
(Eleuthera-NBFE interface).

DFE input
^^^^^^^^^

``nbfe_dfe_rx`` has two register stages. The first stage registers
dfe_tvalid, dfe_tdata and sf_strobe at the pins. The second stage is the
fan-out register that drives every channel, so a beat at the pins in cycle
``t`` appears on beat_valid and beat_data in cycle ``t + 2``.

========== ======================================================================
Output     Value in the cycle after the second stage loads a beat
========== ======================================================================
beat_valid 1 for one cycle per beat
beat_data  the beat, unchanged
beat_sf    sf_strobe of the same beat (a strobe without a beat is dropped)
beat_count 0 if the beat carries the strobe, else the previous count plus 1,
           and 0 after 30,719, but 30,719 from reset until the first strobe
========== ======================================================================

beat_count changes only on beats. It resets to 30,719 and holds there until
the first beat that carries the strobe, which counts as 0. The DFE stream goes
on through a core reset, so the first beat after the release can fall anywhere
in a subframe, and a count started there would place slots and decimation
blocks wrongly. While the count holds, no channel sees a slot start, a symbol
step or the end of a decimation block (the block position stays at 24 at
15 kHz and 16 at 3.75 kHz), and the guard flag stays low because no slot has
started. A flag ``timed`` in the count bank records that a strobe has been
seen since the reset. The control flip-flops are
reset by core_rst_n, so beats and strobes are ignored during the reset and its
release cycles. The data registers have no reset, and the fan-out data
register loads only with a beat.

Pass-through stages
^^^^^^^^^^^^^^^^^^^

``nbfe_pt_pipe`` is two 129-bit registers in series and nothing else, so
pt_out equals pt_in two cycles earlier. The registers have no reset port, and
RESET_B of the mapped flip-flops is tied high, so the bus keeps passing data
through either reset. The first stage is placed beside pt_in and the second
beside the repetition buffers (see the floorplan).

Grant queue
^^^^^^^^^^^

``nbfe_ctrl`` registers grant_valid and grant_data at the pins together with a
copy of grant_ready, so a word is taken in the cycle after the pins show
grant_valid and grant_ready high. The queue holds four grants in four slots.
Word 0 fills the fields of the tail slot and word 1 adds block_m1 and
completes the grant. Reserved bits are not stored (bit 23 is not registered).

grant_ready is a flip-flop. Because a word taken at the pins is written one
cycle later, the ready computed for the next cycle must leave room for a word
in flight and for the word that may be taken in the current cycle:

.. math::

   \mathit{ready}_{t+1} = \bigl(W_t + \mathit{taken}_t - 2\,\mathit{pop}_t + \mathit{ready}_t + 1 \le 8\bigr)

where ``W`` is the number of words stored. With words offered in every cycle
exactly eight are taken, and grant_ready is low from the cycle after the
eighth. It can drop for one cycle when seven words are stored, which costs no
throughput. grant_ready resets to 0, so it is low during the reset and its
release cycles and rises in the first cycle after core_rst_sync_n.

A second term bounds the grants that have left the queue but whose header has
not yet been sent. The counter ``held`` (H) rises with each pop and falls when
the stream takes a refused header or, through set_header_taken, a set header
of any channel. The same form of the ready equation must also hold with the
held grants counted as two words each against 2 x HEADERS words:

.. math::

   W_t + \mathit{taken}_t - 2\,\mathit{pop}_t + \mathit{ready}_t + 1 + 2\,H_{t+1} \le 2\,\mathit{HEADERS}

HEADERS is 4 + 2 x NUM_CHANNELS (eight with two channels), the four queue
slots and two set records a channel. Every grant taken from word 0 on thus
has room in the queue that its header will enter, the refused header queue or
its channel's header queue, each of HEADERS entries. With the stream moving,
H stays at or below the records in use and the first term alone decides.

The head grant passes through a short pipeline before it is offered.

=========== ========================================================================
State       Action
=========== ========================================================================
decode      head fields registered, tones = tones_m1 + 1, slots = slots_m1 + 1
product     tones x slots registered (8 x 5 bits, one multiplier over two stages)
count       REs = 6 x product (shift and add), tones > 72, channel >= NUM_CHANNELS
offer       refused, or set_valid[channel] held until set_ready[channel]
refuse      refused header pushed to the refused header queue, grant_refused pulses
=========== ========================================================================

A grant is refused when its channel is NUM_CHANNELS or more, when its channel
is disabled (chan_enabled low), when it has more than 72 tones or when it has
more than 512 REs (17 tones and 5 slots give 510 and are accepted, 43 tones and
2 slots give 516 and are refused). The channel enable is read in every cycle
of the offer state, so a grant that waits for a busy channel is refused if the
channel is disabled meanwhile. set_valid is then withdrawn, which is the only
case where it falls without a transfer.

A grant leaves the queue when its set is taken (set_valid and set_ready high)
or in the cycle of its refusal, one cycle after the offer state finds it
refused. Grants are therefore dispatched and refused in grant order, and a
grant for a busy channel holds every grant behind it, but a refused one never
does. The refused header queue (``nbfe_header_queue``, HEADERS entries of
tag, channel field and re_count) presents its oldest entry on refused_header
with refused_valid until refused_ready, so refused headers leave in grant
order. The queue never fills, by the bound on held grants above. The header's
format is that of the header beat, with status 2, the grant's channel
field and tag, and re_count. re_count is saturated at 8,191, the largest value
of the 13-bit field, which only a grant with more than 72 tones can reach
(128 tones and 16 slots give 12,288 REs). The set fields go to every channel
and are qualified by that channel's set_valid.

set_valid rises six cycles after the cycle in which word 1 of a grant is at
the pins, when the grant finds the queue empty. After a set is taken or a
grant is refused, the next grant is offered six cycles later. Grants
are at least 0.5 ms apart, so this costs nothing.

Register ring node
^^^^^^^^^^^^^^^^^^

``nbfe_ring_node`` contains three parts: the frame logic on ring_clk
(``nbfe_ring_frame``), the core half of a toggle handshake
(``nbfe_ring_access``) and the register file (``nbfe_register_file``) on a
gated core_clk. The frame logic forwards every byte and issues one register
access at a time. An access is a request toggle ``req`` with the address, the
write flag and the write data held stable in ring_clk registers. The core half
executes the access when the synchronized request differs from its
acknowledge toggle ``ack``, which means writing the register and toggling
``ack``. The frame logic takes the result when the synchronized ``ack``
equals ``req`` again.

The read value and the mapped flag are registered in every cycle, and the
result register loads that copy in every cycle in which a request is open. A
read therefore returns the register contents of the cycle before the access.
Only the toggle depends on the core reset, so a core reset that arrives on the
access edge may stop the toggle but never leaves a partly reset result behind
a completed access. The held address and data reach the core without a
synchronizer because they are stable for at least one ring cycle before
``req`` changes and the core uses them only when the synchronized ``req`` says
so. The core result reaches the ring the same way, qualified by the
synchronized ``ack``.

Every crossing goes through an ``nbfe_sync`` or ``nbfe_reset_sync``.

======================= ========= ================= ================= ==================================
Instance                Clock     Input             Reset             Meaning of a 1
======================= ========= ================= ================= ==================================
u_ring_reset_sync       ring_clk  ring_rst_n        (is the reset)    ring domain out of reset
u_core_reset_at_ring    ring_clk  core_rst_n        ring reset        ring sees the core out of reset
u_ring_reset_at_core    core_clk  ring_rst_n        core reset        core sees the ring out of reset
u_core_open_at_ring     ring_clk  ring_up_at_core   none              the core side has not blocked
u_ring_open_at_core     core_clk  core_up_at_ring   none              the ring side has not blocked
u_req_sync              core_clk  req               none              request toggle
u_ack_sync              ring_clk  ack               none              acknowledge toggle
======================= ========= ================= ================= ==================================

u_core_reset_at_ring and u_ring_reset_at_core are reset by their own domain,
so each reads 0 while either reset is asserted. The other four have no reset.
They keep following their inputs through both resets, and their inputs are
cleared only after both sides have blocked, so a reset never produces a
toggle.

Frame timing
""""""""""""

The frame logic is a shift register of eight byte stages from the ring_in
registers (stage 1) to the ring_out registers, so every byte leaves exactly
eight ring_clk cycles after it arrived. A byte index counts consecutive valid
bytes from stage 2 on and wraps after byte 6, so frames sent back to back are
parsed correctly. The edits are made on the way into the output registers.
When byte 0 is in stage 7, byte 6 of the same frame is in stage 1 if the frame
is complete, so the node acts on complete frames only.

================================ ==================================================
Frame                            Forwarded
================================ ==================================================
cut before byte 6                unchanged
done set                         unchanged
done clear, hop not 0            with hop decreased by 1
done clear, hop 0                executed, with done set, the status in byte 6
                                 and the read data in bytes 2 to 5 of a read
================================ ==================================================


A read is requested as byte 1 enters stage 1. A write is requested as byte 6
enters stage 1, one cycle after byte 5 arrives, so that a frame cut before its
status byte never writes. The address and data are loaded in the cycle of the
request and ``req`` toggles one cycle later. A reset that reaches the frame
logic as the address is loaded therefore stops the toggle, and the held
values are never seen half loaded.

The table gives the cycle in which each step is visible, counted in ring_clk
cycles from the cycle in which byte 0 is on ring_in, for core_clk at
117.5 MHz. At 122.88 MHz the core-side steps come a little earlier.

======================================== ========= ==========
Step                                     Read      Write
======================================== ========= ==========
request decided (byte 1 or 6 in stage 1) 2         7
req toggled                              4         9
ack toggled (core, within 3 core cycles) 4         9
ack seen by the frame logic              6         11
result in the frame's slot               7         12
result needed (stage 7)                  9         13
byte 0 leaves, done or hop edited        8         8
bytes 2 to 5 leave                       10 to 13  10 to 13
status byte leaves                       14        14
======================================== ========= ==========

The margin is two cycles for a read and one for a write. An access that has
not completed when its first result byte is loaded (byte 2 of a read, byte 6
of a write) is answered 0x02 and a late result is discarded. At the specified
clock rates this happens only when a core reset has stopped the access.
Otherwise it would take core_clk below about 40 MHz.

The next request is possible from the cycle after the result is taken, and a
request decided earlier is answered busy. A read that follows a write with
fewer than three idle cycles is therefore busy, and the four idle cycles
required of the ring master leave one cycle of margin. A read that follows a
read, and a write that follows anything, are decided late enough never to be
busy.

Each executed frame claims one of two result slots, a read at byte 1 and any
other frame at byte 6, and frees it when its status byte leaves or when the
frame is cut. The slot number travels with the frame's later bytes. Two slots
are enough. A complete frame keeps its claim until its status byte leaves,
eight cycles after its last byte, and the second frame after it cannot claim
before then. A cut frame frees its claim three cycles after its last byte is
on ring_in, before the next frame can claim.

The status of an executed frame is given by the first row that applies.

================================================================ ========
Condition                                                        Status
================================================================ ========
op is 0 or 3                                                     0x04
core side blocked at the request                                 0x02
an earlier access still in progress at the request               0x03
access not completed when its first result byte is loaded        0x02
address not mapped                                               0x01
otherwise                                                        0x00
================================================================ ========

A read frame's bytes 2 to 5 carry the read data if, when byte 2 leaves, the
access has completed with status 0x00. Otherwise they carry 0. The choice is
made once, at byte 2, so a frame never carries part of its data.

Resets
""""""

Each side blocks the handshake as soon as it sees a reset and clears its own
half only once the returned view shows that the other side has blocked too.

=============== =========================================== ==========================================
Side            Blocked while                               Clears its half while
=============== =========================================== ==========================================
ring (ring_clk) ring reset, core_up_at_ring low or          core_open_at_ring low
                core_open_at_ring low
core (core_clk) core reset, ring_up_at_core low or          ring_open_at_core low
                ring_open_at_core low
=============== =========================================== ==========================================

The ring half is ``req`` with the held address, data and write flag. The core
half is ``ack`` with the held read value and mapped flag. Both halves are
cleared synchronously and have no asynchronous reset, because an asynchronous
clear would reach the other domain before it has blocked. While blocked, the
ring side answers new requests with 0x02, stops waiting for the access in
progress, which is then answered 0x02, and starts none. While blocked, the
core side executes nothing. The frame logic
itself is reset asynchronously by the ring reset, so ring_out_valid is low and
the input is ignored during the reset and its release cycles.

The register file is reset by the core reset alone, so a core reset clears
every register. An access that the core reset reaches before the core has
executed it is answered 0x02 and never executed. An access that the core
executed less than about two ring cycles before the reset may also be
answered 0x02, when the ring sees the reset before the acknowledge, and the
reset clears its effect either way. An access answered 0x00 always carries
the data of a complete read. An access interrupted by a ring reset is
executed once or not at all, and its frame is lost with the reset.

The minimum reset lengths follow from the synchronizer latencies. A
two-stage synchronizer on period ``P`` follows its input after more than
``P`` and at most ``3P`` (one period to the first sample and one more when
that sample resolves the wrong way). With ``Tc`` = 8.51 ns and ``Tr`` = 40 ns,
for a core reset asserted at 0 and released at ``L`` (the 122.88 MHz grade's
``Tc`` of 8.138 ns only shortens the upper bounds, so the lengths hold for both):

==================================================== =========================
Event                                                Time
==================================================== =========================
ring sees the reset, core_up_at_ring low             at most 3 Tr
ring returned view low, ring clears req              at most 3 Tr + Tr = 4 Tr
req synchronizer in the core settled                 at most 4 Tr + 3 Tc
core sees the ring blocked, core clears ack          at most 3 Tr + 4 Tc
ack synchronizer in the ring settled                 at most 6 Tr + 4 Tc
core reopens (ring_open_at_core high again)          at least L + Tr + Tc
ring reopens (core_open_at_ring high again)          at least L + Tr + 3 Tc
==================================================== =========================

The core must not reopen before its req synchronizer has settled, which needs
``L > 3 Tr + 2 Tc`` = 137 ns. For the first frame after the reset not to be
answered busy, the ack synchronizer must also settle before the ring reopens,
which needs ``L > 5 Tr + Tc`` = 208.5 ns. The ring must also see the reset at
all, which needs ``L >= 2 Tr``. The specification's 300 ns leaves 91.5 ns, or
more than two ring cycles, of margin.

For a ring reset asserted at 0 and released at ``L``:

==================================================== =========================
Event                                                Time
==================================================== =========================
core sees the reset, core clears ack                 at most 3 Tc + Tc = 4 Tc
ring returned view low, ring clears req              at most 3 Tc + 4 Tr
req synchronizer in the core settled                 at most 4 Tr + 6 Tc
core reopens                                         at least L + 3 Tr + Tc
==================================================== =========================

The core reopens late enough when ``L > Tr + 5 Tc`` = 82.5 ns, and the ring
sees the core's block through its returned view when ring_up_at_core is low
for two ring cycles, which needs ``L >= 2 Tr + 2 Tc`` = 97 ns. The
specification's 320 ns is more than three times this. When both resets are
asserted, each side still waits for the other's returned view, so the same
bounds apply to each reset.

Executed frames are answered 0x02 until the handshake reopens.

================================ ========================================================
After                            Node answers normally from
================================ ========================================================
core_rst_n rises                 at most 3 Tr + 5 Tc (163 ns) later
ring_rst_n rises                 at most 5 Tr (200 ns) later, and the input is ignored
                                 for the first two or three ring cycles
================================ ========================================================

Register file
"""""""""""""

The registers are flip-flops on a clock gated by ``nbfe_clock_gate``. The gate
is enabled in a cycle with an executed access (read or write), with
set_complete, set_dropped or grant_refused high, or in reset, and is forced
open by test_mode and scan_en. A read opens it and changes nothing. The
enable leaves out the held write flag, which is a ring_clk register. The read value and the mapped flag are decoded from the held address
and registered in the core half of the handshake.

======= ============ ========== ================================================================
Addr    Name         Reset      Behaviour
======= ============ ========== ================================================================
00      ID           4E424645   constant
01      CONFIG       00000402   constant, NUM_CHANNELS in [1:0]
02      ERROR        0          [0] set by grant_refused, [4+c] set by set_dropped[c], each
                                cleared by writing 1 unless its event comes in the same cycle
10+16c  CH_CTRL      0          [0] enable, [1] grid
11+16c  MIX_WORD     0          32 bits
12+16c  SYM_WORD     0          32 bits
13+16c  DMRS_REF     0          [23:0]
14+16c  LOOP         30         [3:0] phase shift, [7:4] frequency shift
15+16c  SET_COUNT    0          [15:0] +1 per set_complete[c], [31:16] +1 per set_dropped[c],
                                both wrapping
======= ============ ========== ================================================================

Writes to ID, CONFIG and SET_COUNT are accepted with status 0x00 and change
nothing. Any other address, including offsets 6 to 15 of a channel block and
the blocks of channels that do not exist, is not mapped. A read of it returns
0, a write is ignored, and both are answered 0x01. The cfg outputs are the register fields
themselves.

Clocking
^^^^^^^^

Register banks that load under one enable are clocked through a bank gate
(``nbfe_clock_gate``, test enable test_mode and scan_en) instead of holding
through a multiplexer. Each enable is a register of the gate's own clock or a
few gates of decode on such registers. None depends on a port or on a
register that the other domain's reset clears asynchronously. Banks with an
asynchronous reset also open their gate while rst_n is low, so that their
reset value loads in two-state simulation where the reset has no edge.

====================================== ======== ============ ==========================================
Gate                                   Clock    Bank         Enable
====================================== ======== ============ ==========================================
u_dfe_rx.u_beat_gate                   core_clk 64           pin_valid (beat_data)
u_dfe_rx.u_count_gate                  core_clk 16           pin_valid, reset (beat_count, timed)
u_ctrl.g_entry[t].u_queue_gate         core_clk 29 per slot  word 0 taken and tail = t
u_ctrl.g_entry[t].u_block_gate         core_clk 9 per slot   word 1 taken and tail = t
u_ctrl.u_head_gate                     core_clk 51           decode state and head_stale, reset
u_ctrl.u_product_gate                  core_clk 12           product state
u_ctrl.u_count_gate                    core_clk 15           count state
u_ctrl.u_refused_queue (each entry)    core_clk 23 per entry refusal and write_index = e
u_ring_node.u_access.u_result_gate     core_clk 33           handshake cleared or req_at_core != ack
u_ring_node.u_frame.u_address_gate     ring_clk 9            handshake cleared or access started
u_ring_node.u_frame.u_write_data_gate  ring_clk 32           handshake cleared or write started
====================================== ======== ============ ==========================================

Bank widths count the flip-flops that remain after synthesis. The head fields
of ctrl copy the queue slot at head in every cycle of the decode state. Their
gate opens only while head_stale is set, which a queue write or a pop sets and
a load in the decode state clears, so the fields hold the same value as with a
copy in every cycle.

The result gate of the core half takes its enable from ack and from the
outputs of u_req_sync and u_ring_open_at_core, none of which has an
asynchronous reset. The register file's gate adds core_rst_sync_n and the
output of u_ring_reset_at_core, which the core reset clears and which samples
ring_rst_n only as data. The frame gates take theirs from ring_clk registers
and from u_core_reset_at_ring and u_core_open_at_ring, which the core reset
never clears asynchronously.

These registers stay on the ungated clock.

=========================================================== =================================================
Registers                                                   Reason
=========================================================== =================================================
dfe_rx and ctrl pin registers, grant_ready, ring_out_*      port registers
u_access.staged_value and staged_mapped                     load in every cycle
u_frame.result_data                                         destination of the qualified crossing from
                                                            u_access.read_data, kept on its load multiplexer
register file banks                                         the unit gate already stops them between
                                                            accesses and status events, and a bank gate on
                                                            the ungated clock would cost more than it saves
ctrl tail, head, head_state, second_word, set_valid         fewer than four flip-flops under their enable
header queue write_index and read_index, ctrl held          fewer than four under their enable, or no enable
frame access_slot, req, out_execute, out_read, data_shown   fewer than four flip-flops under their enable
frame byte pipeline, synchronizers                          no enable, or synchronizers
=========================================================== =================================================

Verification
^^^^^^^^^^^^

The ring bench (tests/unit/ring) runs two nodes in series against a
scoreboard for each node. The scoreboard predicts every output byte eight
cycles after its input byte, keeps a register model that is updated from the
accesses that the core half executes, and requires every execution to belong
to a frame that was sent, was not answered busy or 0x02, and was not executed
before. It checks each frame's status and read data against that model and
compares the cfg outputs with it in every core cycle. The stimulus reads,
writes and reads again every address, sends bad op codes, hop values up to 31,
frames with gaps of 0 to 6 cycles, frames cut after 1 to 6 bytes, status
events including 65,539 consecutive counter increments, and random traffic.
It then sweeps the start of a core reset, a ring reset and both resets (with
up to 200 ns between them) over every core cycle from two ring cycles before
a read or write frame to eighteen after it, at the minimum lengths, followed
by a frame in the first cycle after the reset and a read-back of every
register. The runs in tests/cases/ring cover ring_clk at 10, 25 and 50 MHz and
core_clk at 58.8, 117.5 and 200 MHz, each from a random start state, and one
run with the derived minimum lengths (210 ns core, 100 ns ring) instead of the
specification's. A separate four-state run (Icarus) starts every flip-flop
unknown and checks that no output or handshake register is unknown after the
resets. At the end of each run the bench counts, over 24 cycles, the clock
edges through every bank gate of both nodes (address, write data, result and
register file): with test_mode and scan_en high every gate passes every
edge, and with either alone none passes one.

The ctrl bench (tests/unit/ctrl) checks the grant queue against a reference
queue for order, set fields, refusals (510 and 516 REs, 72 and 73 tones, channels
2 and 3, a disabled channel before and while its grant waits), the refused
header format, exactly four grants held behind a busy channel, grant_ready in
and after reset, and 3,000 random grants with random channel and demodulator
readiness. The same bench checks ``nbfe_dfe_rx`` beat by beat over three
subframes, a wrap without a strobe, strobes without beats and a reset in
mid-stream, and checks that pt_out equals pt_in two cycles earlier.

A set behind two refused grants must be taken six cycles after its word 1
while refused_ready is low, and the two refused headers must then leave in
grant order. With refused_ready and set_header_taken low, every grant is taken
at once up to the eighth held and grant_ready then stays low, a burst of
eleven grants leaves exactly eight taken, and each refused or set header taken
lets exactly one more grant in. The random grants include stalls of the
demodulator stream of up to 2,000 cycles, which reach the limit of eight. For
``nbfe_dfe_rx``, beats that run through a reset, as at power-up and in
mid-subframe, must show beat_count 30,719 until the first beat with the
strobe, which counts as 0. The bench counts one header taken a cycle, as
``nbfe_demod_tx`` takes them (hdr_ready is low whenever refused_valid is high),
and nothing in the RTL asserts it.

The ring and ctrl benches print their totals as ``N passed, M failed``. Each
bench fails with a wrong reference value (the ID, a refusal limit, the beat
count wrap, the pass-through delay). The ctrl bench also fails on RTL in which
a refusal waits for refused_ready, the grant limit is seven or nine, or
beat_count counts from the first beat after a reset. The ring bench also fails on RTL in which
the core clears its half at its own reset, the ring clears its half at its own
reset, the core ignores the ring reset, the request synchronizer is reset
with the core, an open access is answered busy instead of 0x02, the busy check
is missing, or a one-byte frame frees the previous frame's slot. Loading the
address and toggling ``req`` in the same cycle is not visible in an RTL
simulation, because it matters only when a reset arrives within the setup
window of that edge.
