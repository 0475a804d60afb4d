Set control, accumulation and the demodulator stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three units run the repetition sets. ``nbfe_set_control`` takes sets from
ctrl, follows each channel's symbols and hands one job at a time to the
combiner. It contains one ``nbfe_set_sequencer`` per channel and the job
arbiter. ``nbfe_accumulator``, one per channel beside its repetition buffer,
executes the combiner's WRITE, ADD and READ requests on the buffer and serves
the drain reads. It contains the macro wrapper ``nbfe_repetition_ram``.
``nbfe_demod_tx`` sends the header of each set and drains the REs of complete
sets to the demodulator stream. All three run on core_clk with rst_n, and no
register of theirs is visible at the ring.

Set control
^^^^^^^^^^^

Ports
"""""

N is NUM_CHANNELS. Every port of the job interface, job_valid included, comes
from a register of the arbiter. set_ready and hdr_valid are decoded from
state registers.

=============  =====  =======  ==========================================================
Port           Dir    Width    Function
=============  =====  =======  ==========================================================
chan_enabled   in     N        channel running, a falling level drops its sets
chan_grid      in     N        grid of the channel, read when a set is taken
set_valid      in     N        ctrl offers a set to channel c
set_ready      out    N        channel c takes the offered set in this cycle
set_*          in     N x 36   first_bin 8, tones_m1 7, slots_m1 4, block_m1 9, tag 8
slot_start     in     N        first beat of a channel slot
sym_done       in     N        symbol captured, with sym_half, sym_index and sym_theta
xf_done        in     N        half xf_half of channel c transformed
job_valid      out    1        job offered to the combiner, held until job_ready
job_ready      in     1        combiner takes the job
job_*          out    52       channel 2, half 1, op 2, grid 1, first_bin 8, tones_m1 7,
                               entry 9, theta 16, distance 5 (signed), first 1
job_done       in     1        the job taken last has finished
hdr_valid      out    N        header of channel c waiting, from the channel's header queue
hdr_ready      in     N        demod_tx takes the header in this cycle
hdr_data       out    N x 64   header beat, format of the interface specification
drain_done     in     N        the last entry of channel c's complete set has been read
set_complete   out    N        one-cycle pulse per complete set
set_dropped    out    N        one-cycle pulse per dropped set
=============  =====  =======  ==========================================================

Taking and starting a set
"""""""""""""""""""""""""

A sequencer holds up to two sets in two records, each with its parameters,
RE count and state. A record passes through these states:

=======  ================================================================
State    Meaning
=======  ================================================================
free     unused
armed    taken, waiting for the channel's next slot_start
waiting  slot_start seen, waiting for a symbol 0 that no other set owns
running  receiving the set's symbols
finish   every symbol received, jobs still to do
done     complete or dropped, header moving to the header queue
=======  ================================================================

A done record passes its header (tag, overrun flag and RE count) to the
channel's header queue (``nbfe_header_queue``, HEADERS entries, eight with two
channels) and is free in the next cycle. The older record goes first, so the
headers of a channel enter the queue, and leave it on hdr_valid and hdr_ready,
in the order of the sets, whatever their states. The queue never fills,
because ctrl holds at most HEADERS grants between word 0 and the header's
departure (Control units, Grant queue). Should it fill, the done record would
wait, and assertions flag a push into a full queue and a pop from an empty
one.

set_ready is high when a record is free, no record is armed or waiting, and
the running set, if any, has entered its last slot. A record is free whenever
no record is armed or waiting, apart from the cycle in which a done record
moves to the queue, so set_ready never waits for the demodulator stream. A set enters its last
slot with the sym_done of symbol 6 of the slot before it, or with its first
symbol when it has one slot in all. A set granted back to back is thus taken
during the last slot of the running set and starts in the next slot. A set
taken in the cycle of a slot_start waits for the following one. The RE count (tones x 6 x slots) is formed by adding 6 x
tones once per slot in the cycles after the take, so a header waits at most
16 cycles for it.

A sym_done belongs to the running set. When no set runs, a sym_done with
sym_index 0 belongs to the waiting set, which then runs. This also holds on
the 3.75 kHz grid, where the last symbol of the running set ends before the
slot_start of the next slot. Every sym_done of an enabled channel that
belongs to a set makes a task for its symbol, with its half, index and theta.
The task's job is offered once its half is transformed (xf_done of that half
since the half's last sym_done). The first symbol of a set is held in
addition until drain_done of the previous complete set on the channel, so
the set never writes an entry that has not been drained.

Jobs of a set
"""""""""""""

Data symbol d (0 to 5) of slot j of a transmission covers entries
(6 j + d) x tones to (6 j + d + 1) x tones - 1. The DMRS symbol D is 3 on the
15 kHz grid and 4 on the 3.75 kHz grid, and data symbol d is sym_index d
below D and d + 1 above it. The symbol's own job is:

=====================  =========  ===============================================
Symbol                 job_op     Fields
=====================  =========  ===============================================
data, transmission 1   STORE      entry of the symbol, theta
DMRS                   DMRS       theta, first 1 on the set's first DMRS only
data, later            ADD        entry, theta, distance from the latest DMRS
=====================  =========  ===============================================

The ADD distance is sym_index - D above the DMRS and sym_index + 7 - D below
it:

==========  ====  ====  ====  ====  ====  ====  ====
sym_index   0     1     2     3     4     5     6
==========  ====  ====  ====  ====  ====  ====  ====
15 kHz      4     5     6     DMRS  1     2     3
3.75 kHz    3     4     5     6     DMRS  1     2
==========  ====  ====  ====  ====  ====  ====  ====

In the first transmission the data symbols are rewritten by REWRITE jobs,
which follow the job of the symbol that completes them, in increasing entry
order. g is the data symbol's index in the transmission (6 j + d), its entry
is g x tones and its distance is counted in symbols from the reference DMRS.

============================  ======================================  ================  =====
After the job of              Rewritten symbols                       Distances         first
============================  ======================================  ================  =====
DMRS of slot 1                g = 0 to 5 + D (9 or 10 symbols)        -(7 + D) to -1    0
DMRS of slot j, j from 2      g = 6 (j - 1) + D to 6 j + D - 1        -6 to -1          0
last symbol, 2 or more slots  g = 6 (slots - 1) + D to 6 slots - 1    +1 to +(6 - D)    0
last symbol, one slot         g = 0 to 5                              -D to +(6 - D)    1
============================  ======================================  ================  =====

The distance skips the DMRS symbol, so for example the 15 kHz batch after the
DMRS of slot 1 carries -10, -9, -8, -6, -5, -4, -3, -2, -1. The set is
complete when its last job has finished: the ADD of its last symbol when the
set has two or more transmissions, and otherwise the last REWRITE of the
final batch.

Fields that a job's operation does not use are driven as follows and are
ignored by the combiner: distance 0 for STORE and DMRS, first 0 for STORE
and ADD, entry of the next data symbol for DMRS, half 0 and theta 0 for
REWRITE.

Job interface
"""""""""""""

Each sequencer offers at most one job. The arbiter loads the job registers
from the lowest channel that offers one, but only while no job is offered
or taken, so at most one job is outstanding. job_done finishes the taken
job and goes back to its channel. The first job of a transformed symbol is
offered two cycles after its xf_done, and a following job two cycles after
job_done. Within a channel, a rewrite batch runs before the next symbol's
job.

Drops and headers
"""""""""""""""""

A set is dropped, with status overrun, in these cases:

* a sym_done arrives on the channel while the latest symbol's own job
  (STORE, DMRS or ADD) has not had its job_done, in that cycle or before.
  Rewrites do not count, because they read no capture half.
* chan_enabled falls while the set is armed, waiting, running or finishing.
  A set taken during the last slot of the running set is dropped with it.

A dropped set's remaining work is cancelled. A job already offered or taken
runs to its job_done, which is then ignored. A set whose last job finishes in
the cycle of the drop is complete. When the sym_done that drops a set is the
first symbol of the next set, that set starts with it. A dropped set frees
its record one cycle after the drop, as a complete one does.

A set's header always follows the header of the set before it on the
channel, whatever their states. A complete set's header may wait in the queue
behind dropped sets' headers while its REs stay in the buffer. The first
symbol of a later set is held until drain_done, so no later set of the
channel completes before that header has left, and the queue holds at most
one complete set's header.
set_complete and set_dropped pulse once per set in the cycle after the
record becomes done. When two sets drop in one cycle (disable with a taken
set waiting), the second pulse follows in the next cycle.

Accumulator slice
^^^^^^^^^^^^^^^^^

Ports
"""""

acc_rvalid and drain_rvalid come from stage registers, and acc_rdata is
selected from registers. drain_ready is decoded from registers and from
acc_valid and acc_op. drain_rdata is the wrapper's output register.

=============  =====  ======  ===========================================================
Port           Dir    Width   Function
=============  =====  ======  ===========================================================
acc_valid      in     1       request, one a cycle, never refused
acc_op         in     2       0 WRITE, 1 ADD, 2 READ
acc_addr       in     9       entry
acc_data       in     64      Q in bits 63:32, I in bits 31:0
acc_rvalid     out    1       READ data, three cycles after the request
acc_rdata      out    64      READ data
drain_valid    in     1       drain read
drain_addr     in     9       entry
drain_ready    out    1       drain read taken in this cycle
drain_rvalid   out    1       drain data, three cycles after the taken read
drain_rdata    out    64      drain data
=============  =====  ======  ===========================================================

Repetition buffer wrapper
"""""""""""""""""""""""""

``nbfe_repetition_ram`` registers the request (read, write, address and
data) and the macro's A_DOUT. A request presented in cycle t is registered
at the end of t, performed by the macro at the end of t + 1, and its read
data is in the output register in cycle t + 3. A_MEN is read or write, A_REN
is read without write, A_DLY is 1, A_BM is all ones and the BIST inputs are
tied off (A_BIST_EN 0, A_BIST_CLK 0). Only the three enables are reset.

=============  =====  ======  ======================================
Port           Dir    Width   Function
=============  =====  ======  ======================================
read           in     1       read of addr
write          in     1       write of write_data at addr
addr           in     9       entry
write_data     in     64      entry value
read_data      out    64      value read three cycles earlier
=============  =====  ======  ======================================

Pipeline and port
"""""""""""""""""

Every request enters a three-stage pipeline that follows the macro's read
latency. READ and ADD read the macro in their request cycle. In stage 3 a
READ returns its value and an ADD forms the sum. The result of an ADD and the
data of a WRITE then enter a two-entry write buffer, four cycles after the
request, in request order. In each cycle the macro port serves, in order:

#. the read of a READ or ADD presented in this cycle,
#. the oldest write in the buffer,
#. the drain read, which is taken (drain_ready) only when the buffer is
   empty and no WRITE or ADD is in the pipeline.

A drain read therefore sees every request made before it. An ADD adds the two
32-bit halves independently, modulo 2^32, with no saturation. A set of 512
transmissions of combined REs below 2^18 in magnitude stays below 2^27, so
the sums never wrap in use.

Forwarding
""""""""""

A read misses two kinds of writes to its entry that are older than it: those
still in the buffer, and those that reached the macro port in the two cycles
after the read (their macro write comes after the macro read). Two history
registers keep the last two writes performed. In stage 3 the value of the
entry is taken from the youngest match among buffer entry 1, buffer entry 0,
the write performed one cycle earlier and the write performed two cycles
earlier, and from the macro otherwise. Every one of these is older than the
read, because a younger write enters the buffer only after the read has left
stage 3. An ADD followed in the next cycle by an ADD or READ of the same
entry thus sees the first sum, however long the writes wait for the port.

The four address compares are made a cycle ahead, while the read is in
stage 2, against the buffer entries and the history register as the updates
of that cycle leave them, and the four match flags are registered. Stage 2's
address is stage 3's next, because the stages have no enable, so the flags
are those of the compares in stage 3 and the unit's latency and function are
unchanged. The add into the write buffer then starts from registered flags.
At 8.138 ns the compare in stage 3 was the deepest path of the block
(Speed grade 122.88 MHz). Four assertions in the RTL state that each flag
equals its stage-3 compare, and the accumulator proof proves them with the
rest (Verification, below). The older history entry's address and valid
flag now feed only that assertion, so synthesis drops them: each accumulator
has 518 flip-flops, 4 flags more and 10 history bits fewer than 1.1.1's 524
(run flow-18).

Request rate
""""""""""""

An ADD needs two port cycles and the buffer holds two writes, so the
combiner's requests must keep to this rule: in any four consecutive cycles,
at most two requests are WRITE or ADD, and the requests need at most four
port accesses, counting an ADD as two. Under the rule the buffer never
overflows, as an enumeration of the port schedule shows. It reaches 110
states (buffer occupancy with the last three requests), and in none of them
does a write arrive at a full buffer. The
combiner presents at most one WRITE or ADD every four cycles, which keeps to
the rule. An assertion in the RTL flags a push into a full buffer and an acc_op
of 3.

Demodulator stream
^^^^^^^^^^^^^^^^^^

Ports
"""""

demod_tvalid, demod_tlast and demod_tdata come from the output slice's head
register. drain_valid, drain_addr, hdr_ready and refused_ready are decoded
from registers and from the valid inputs.

===============  =====  =======  =========================================================
Port             Dir    Width    Function
===============  =====  =======  =========================================================
hdr_valid        in     N        header of channel c waiting
hdr_ready        out    N        header taken in this cycle
hdr_data         in     N x 64   header beat
refused_valid    in     1        refused header waiting
refused_ready    out    1        refused header taken in this cycle
refused_header   in     64       header beat, always sent alone
drain_valid      out    N        drain read of channel c
drain_addr       out    N x 9    entry
drain_ready      in     N        drain read taken
drain_rvalid     in     N        drain data
drain_rdata      in     N x 64   drain data
drain_done       out    N        pulse when the last entry of the set has been read
demod_tvalid     out    1        stream valid
demod_tlast      out    1        last beat of a set, or a header alone
demod_tdata      out    64       header or RE, Q in bits 63:32
demod_tready     in     1        demodulator ready, drives the slice load enables
===============  =====  =======  =========================================================

Sets on the stream
""""""""""""""""""

Between sets the unit takes the next header in a fixed order: a refused
header first, then the channels in increasing order. A header is taken in any cycle in
which the slice has room, and it becomes the next beat. A header with status
complete and a nonzero count is followed by the set's REs, read from entries
0 to count - 1 of the channel's buffer. Any other header is sent alone with
demod_tlast high. The last RE carries demod_tlast.

Reads are issued one a cycle while the slice has room, so with demod_tready
high the REs leave in consecutive cycles. The first RE leaves 4 to 7 cycles
after its header, later than 4 while the accumulator still writes the set's
last entries. Each return is compared with the next entry
expected. A return that finds the slice full is dropped, and reading starts
again at that entry. The returns of reads issued after it are dropped too,
because they no longer follow the expected entry.
This keeps the stream lossless without a return queue, and costs a few
cycles each time demod_tready falls while reads are in flight (at 35%
random demod_tready the REs leave at 0.28 a cycle). In the cycle after the
last entry has entered the slice, drain_done pulses and the next header can
be taken.

The unit follows each read for exactly the three cycles that the slice takes
to return it (flight_live and flight_addr, three stages), and pairs a return
with its address by position. A register stage added anywhere on the drain
path therefore needs one more tracking stage in the unit. Without it every
return meets the address of the following read and the drain stops.

Output slice
""""""""""""

The slice has a head register, which drives the port, and a skid register.
Its load enables follow demod_tready directly. When the head is empty or
demod_tready is high, the head loads the skid entry if there is one, or the
new beat otherwise. When the head is full and demod_tready is low, a new beat
goes to the skid register. The slice takes a new beat only while the skid
register is empty, a registered condition, so demod_tready reaches nothing
but the load enables. A beat is sent once in every cycle with demod_tvalid
and demod_tready high, and head and skid never hold the same beat.

Longest stall of demod_tready
"""""""""""""""""""""""""""""

When a set is granted back to back, its first symbol's job waits for the
previous set's drain and must finish before the channel's next sym_done, or
the set is dropped. Times are counted from the slot boundary
at which the new set starts. The previous set's header is presented at H,
its drain of n REs takes n + 6 cycles of demod_tready high, and the new
set's first job takes J, including a combiner job of the other channel that
goes first. The longest time that demod_tready can stay low after the header is
presented is then

    L = S1 - H - (n + 6) - J,

with S1 the sym_done of the new set's symbol 1: beat 4,400 of the slot at
15 kHz (16,830 cycles at 3.825 cycles a beat) and beat 16,896 at 3.75 kHz
(64,626 cycles). H is the previous set's last sym_done plus its transform
(1,806 cycles on an idle engine at 15 kHz, 3,736 when both channels' symbols
end together) plus its last jobs. The job lengths are those of the combiner
section (4t + 11 cycles for a STORE of t tones, 4t + 15 + 2 ``|d|`` for an
ADD, up to 4t + 31 + 2 ``|d|`` for a REWRITE, at most 423 for a DMRS). In the
table the new set has as many tones as the previous one, and J includes a
DMRS job of the other channel when both channels' symbols end together.

========================================  ===========  ======  ======  ======  =========
Previous set, 15 kHz                      Transform    H       n + 6   J       L
========================================  ===========  ======  ======  ======  =========
17 tones, 5 slots, one transmission       idle         2,200   516     80      14,000
17 tones, 5 slots, one transmission       both chan.   4,130   516     500     11,700
72 tones, 1 slot, one transmission        both chan.   5,890   438     720     9,780
========================================  ===========  ======  ======  ======  =========

A set of one transmission ends with its final rewrite batch, 3 jobs for
17 tones over 5 slots and 6 jobs of 72 tones for a single slot, which sets H.
With several transmissions the last job is one ADD and H is shorter. The
bound that holds for every set shape and alignment at 15 kHz is therefore
about 9,700 cycles in all, counted from the first header presented after the
sets end at a slot boundary. At 3.75 kHz the previous
set's last symbol ends 8,813 cycles before the boundary, its transform ends
by 8,360 cycles later even behind another job, and L is above 60,000 cycles.
A stall beyond L drops the new set with status overrun. Nothing else is lost,
since the complete set's REs stay in the buffer until they are read.

A stall may last any number of slots. Every set that starts on the channel
while the complete set is undrained is dropped with status overrun when its
symbol 1 arrives, and frees its record at once, so the next grant is still
dispatched and started by the interface's rules. The headers wait in the
header queues. Once HEADERS grants are held between word 0 and their header's
departure, grant_ready falls and further grants wait at the port. The first
set that starts after the drain has finished runs normally.

Clocking
^^^^^^^^

Register banks that load under one enable are clocked through a bank gate
(``nbfe_clock_gate``, test enable test_mode and scan_en) instead of holding
through a multiplexer. Every enable is a core_clk register or a few gates of
decode on such registers, from this unit, ctrl, the channels' capture writers
or the combiner. None comes from a port, an SRAM output or an adder. A gate of
a bank with an asynchronous reset also opens while rst_n is low, so that the
reset value loads in two-state simulation where the reset has no edge.

=========================================== ============== ================================================
Gate (per sequencer unless stated)          Bank           Enable
=========================================== ============== ================================================
u_symbol_gate                               80             accept_symbol, reset (task and position fields)
g_record[r].u_record_gate                   37 per record  take into record r (parameters)
g_record[r].u_sizing_gate                   17 per record  take into record r, sizing not 0, reset
                                                           (record_count, record_sizing)
u_batch_gate                                21             batch grant or batch load, reset
u_header_queue.g_entry[e].u_entry_gate      22 per entry   header push and write_index = e
u_set_control.u_job_gate (once)             51             any grant, reset (job fields and owner)
u_demod_tx.u_drain_gate (once)              40             draining, a header waiting, reset
accumulator u_old_gate, u_young_gate        73 each        load of write-buffer entry 0 or 1
=========================================== ============== ================================================

Each accumulator's write-buffer entries (address and data, 73 flip-flops)
are clocked through their own gates from core_clk. The enables decode
buffer_valid, stage_write[3] and the combiner's registered acc_valid and
acc_op. The repetition RAM wrapper registers the write data ahead of the
macro, so the buffer is not an SRAM interface register. The request stages
and the history have no enable.

Bank widths count the flip-flops that remain after synthesis. take decodes
set_ready, which compares the running position with the record's last slot
and transmission (a 13-bit equality of registers, no arithmetic). The drain
gate's enable is a superset of the loads of count, channel, both pointers and
the first flight address, which keep their multiplexers, so the start
condition with its header decode stays off the enable. The bank is clocked
during drains and while a header waits.

These registers stay on the ungated clock.

============================================================== ==============================================
Registers                                                      Reason
============================================================== ==============================================
demod_tx head register (demod_tdata, demod_tlast, tvalid)      port registers, loaded under demod_tready
demod_tx skid register                                         enable depends on demod_tready
demod_tx flight_addr stages 2 and 3                            no enable, shift in every cycle
batch_owner, batch_last, batch_first                           three flip-flops under load_batch
engine_batch, job_owner of a sequencer, older, task_issued     fewer than four under their enable
job_valid, job_active, state, flags and counter pulses         no enable or fewer than four
============================================================== ==============================================

Size
^^^^

Counts are from a flat synthesis of each unit with the kit's slow library,
made outside the flow and recorded with commit 22987f7 (flip-flops included
in the cells). The flow's counts by unit are those of run synth-2
(Synthesis: cell count by unit).

=========================  ==========  ======  ====================================
Unit                       Flip-flops  Cells   Main contents
=========================  ==========  ======  ====================================
nbfe_accumulator (each)    599         1,851   request stages, write buffer and
                                               history of two entries each, wrapper
                                               registers, two 32-bit adders
nbfe_set_control, 2 ch.    525         2,868   two records, task and batch per
                                               channel, job registers
nbfe_demod_tx              197         1,249   slice of two 65-bit entries, drain
                                               pointers
=========================  ==========  ======  ====================================

There is no multiplier. The RE count is summed over slots, and entries and
distances are stepped by addition.

Verification
^^^^^^^^^^^^

The unit bench (tests/unit/sets) runs the real set control, two accumulator
slices with the kit's behavioural macro model, and demod_tx. Stand-ins play
the channels and the FFT (slot_start, sym_done and xf_done from a timed
stimulus), ctrl (sets and refused headers) and the combiner (jobs taken with
random job_ready, requests with known data within the rate rule, READ data
fed back into the rewrite, job_done). A Python reference derives each set's
job list from the tables above, with time indices and distances computed
independently of the RTL's stepping, applies the stand-in arithmetic to get
every RE, and decides from the stimulus timing which sets start, complete or
drop and in which order they leave. It runs the decisions with lower and
upper bounds of every job length and refuses a case whose outcome depends on
the bound. The bench checks the job sequence of each channel field by field,
every set on the stream with its header and REs, the status of every set and
the slot that a complete set's REs come from (found by matching them against
every slot of the run), tlast, the stream order
where a case asks for it, the set_complete and set_dropped pulses, that
valid, data and last hold while demod_tready is low, and that REs leave one a
cycle while demod_tready stays high.

==========================  ==========================================================
Case                        Content
==========================  ==========================================================
grid15_transmissions        15 kHz, three transmissions of two slots, rewrites
                            before and after the DMRS, ADD distances
grid375_transmissions       3.75 kHz with guard period, two transmissions, single-slot
                            transmissions back to back, a completing rewrite batch
grid15_back_to_back         72 tones, then 510 REs, then two transmissions, each
                            set waiting for the previous drain
hazard_two_channels         both channels, every ADD as two back-to-back ADDs to
                            the same entry, random job_ready
random_tready               demod_tready random at 35%, refused headers
drop_late_symbol            late transforms drop a set in a later transmission and
                            on the first DMRS, later sets complete
drop_disable                disable in a transmission, and with a taken set waiting
order_refused_tie           refused header before channel 0 before channel 1,
                            channel 1 having completed first
drain_stall_drop and hold   stream stall around a set's completion, with and
                            without the next set's drop
timing15_stall_13000        real 15 kHz timing, stall of 13,000 cycles after the
                            header of 510 REs, nothing dropped
timing15_stall_14500        the same with 14,500 cycles, the next set dropped
timing15_drops_2000         real 15 kHz timing, five one-slot sets of 24 tones back to
and 9000                    back, stall from the start of slot 2 until 2,000 or 9,000
                            cycles into slot 4, the sets of slots 2 and 3 dropped and
                            the next two complete with the REs of slots 4 and 5
timing15_two_channels_500   both channels in slot 1, two more channel 1 sets back to
and 6000                    back, stall from slot 2 until 500 or 6,000 cycles into
                            slot 3, the set of slot 2 dropped and the last complete
                            with the REs of slot 3
accumulator_hazard          6,000 random requests on six entries within the rate
                            rule, 927 reuses inside the forwarding window, drain reads
                            during the traffic
==========================  ==========================================================

All 17 cases pass with 154 checks (``make unit`` at commit 9e71dd8). With the
stand-in's job lengths (shorter than the combiner's), the two timing cases
place the bound between 13,000 and 14,500 cycles, in line with L above. The
bench fails when the reference takes a wrong ADD distance, when the history
forwarding is removed from the accumulator, and when the rewrite distance does
not skip the DMRS.

A proof by induction (``make formal``, smtbmc with yices, about a minute)
checks the accumulator with a macro stand-in that stores one entry. Under the
rate rule every READ and drain read of that entry returns the value given by
the requests in order, and no push meets a full buffer, in every reachable
state. Entries are symmetric in the design, so one tracked entry stands for
all. The clock toggles at every step of the proof (multiclock), so the gated
entries are modelled through the gate's cell model, and the induction runs over
twelve steps (six cycles) and rests on invariants that the
proof checks as well. The tracked entry's reference value equals the value
that the buffer, the wrapper's registers and the macro will leave in it, with
the requests in the three stages applied. The buffer's fill is bounded by the
last three requests, 2 fill + w1 + 2 w3 <= 4 + r1 + r3 with rk and wk the
read and write flags of stage k, which all 110 states of the port schedule
meet. With the history forwarding removed, or with bit 0 of a write's address
lost while it waits behind a blocked port, the induction fails and a search
of 10 cycles finds a counterexample at step 6. Since release 1.2 the proof also takes the RTL's four
assertions that each registered match flag equals the compare that it
replaces, and passes in 9 s (run formal-12). With the old entry's flag taken
from a wrong compare when the young entry moves up, the induction fails on
that assertion and on the read values.
