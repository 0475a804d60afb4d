Combiner
~~~~~~~~

``nbfe_combiner`` executes the jobs of the set control unit, one at a time.
A job covers the tones of one symbol of one channel. Data symbols are
derotated per antenna and written to the channel's repetition buffer, either
uncombined or as the sum of both antennas, and DMRS symbols are correlated
with the cell's reference to update a second-order phase and frequency loop
per antenna. The unit contains:

* ``nbfe_combiner_reader``, which reads the job's bins from capture port A or
  its entries from the accumulator slice and queues them per antenna,
* ``nbfe_combiner_phase``, which computes the rotation angle of each antenna
  and looks up its cosine and sine in ``nbfe_sine``,
* ``nbfe_rotator``, one complex rotator shared by the two antennas, built
  from two ``nbfe_combiner_multiplier`` instances,
* ``nbfe_dmrs``, which holds the loop state and contains the correlator, the
  CORDIC ``nbfe_cordic`` and the loop update,
* the request stage, which combines the antennas and drives the accumulator
  requests.

Every register sits behind exactly one ``nbfe_clock_gate``, either the unit
gate or the gate of its bank (see Bank gates).

Ports
^^^^^

M is 2 x NUM_CHANNELS, the number of capture macros, and macro 2c + a holds
antenna a of channel c. Every output except job_ready comes straight from a
register. job_ready is the inverse of the busy register.

===============  =====  ===========  =======================================================
Port             Dir    Width        Function
===============  =====  ===========  =======================================================
clk, rst_n       in     1            core clock, asynchronous reset (active low)
test_mode        in     1            with scan_en, opens the clock gate
scan_en          in     1            scan shift enable
cfg_dmrs_ref     in     NUM_CH x 24  DMRS_REF of each channel, read when a job is taken
cfg_phase_shift  in     NUM_CH x 4   LOOP phase gain shift, read when a job is taken
cfg_freq_shift   in     NUM_CH x 4   LOOP frequency gain shift, read when a job is taken
job_valid        in     1            a job is offered, fields below held with it
job_ready        out    1            no job is running
job_channel      in     2            channel c, below NUM_CHANNELS
job_half         in     1            capture half of the symbol
job_op           in     2            0 STORE, 1 ADD, 2 DMRS, 3 REWRITE
job_grid         in     1            0: N = 128, 1: N = 256
job_first_bin    in     8            signed bin of tone 0
job_tones_m1     in     7            tones minus 1 (n = job_tones_m1 + 1)
job_entry        in     9            repetition buffer entry of tone 0
job_theta        in     16           symbol phase, turns x 2^16
job_distance     in     5            signed symbol distance d
job_first        in     1            the set's first DMRS, or a rewrite without slope
job_done         out    1            one cycle, the job has finished
rd_valid         out    M            capture read request on port A
rd_addr          out    M x 9        read address, the same for both macros of a channel
rd_ready         in     M            the read presented in this cycle is taken
rd_data          in     M x 32       read data, three cycles after a taken read
acc_valid        out    NUM_CH       accumulator request of the job's channel
acc_op           out    NUM_CH x 2   0 WRITE, 1 ADD, 2 READ
acc_addr         out    NUM_CH x 9   entry
acc_data         out    NUM_CH x 64  data of WRITE and ADD
acc_rvalid       in     NUM_CH       READ data, in request order
acc_rdata        in     NUM_CH x 64  READ data
===============  =====  ===========  =======================================================

acc_op, acc_addr and acc_data are the same for every channel, and only the
job channel's acc_valid is asserted.

Jobs
^^^^

A job is taken in a cycle in which job_valid and job_ready are both high, and
its fields and the channel's three configuration fields are registered in
that cycle. job_ready falls in the next cycle and rises again in the cycle
after job_done. job_done is asserted once for every job, when its last
accumulator request is presented (STORE, ADD and REWRITE) or when the loop
state of both antennas has been written (DMRS). By then every capture read
of the job has returned. Tone t (0 to n-1) is bin (first_bin + t) mod N,
whose word in macro 2c + a is at address

   half x 256 + bitreverse(log2 N, (first_bin + t) mod N)

and, for REWRITE, entry (entry + t) mod 512. The request for tone t goes to
entry (entry + t) mod 512.

========  ===============  =========  ==============================================
Job       Reads            Requests   Result
========  ===============  =========  ==============================================
STORE     capture bins     WRITE      both antennas rotated by +theta, uncombined
ADD       capture bins     ADD        both antennas derotated by the loop, summed
DMRS      capture bins     none       measured phases and loop update per antenna
REWRITE   entries (READ)   WRITE      stored antennas derotated by interpolation, summed
========  ===============  =========  ==============================================

Tones are processed in order, one every four cycles, and a job's requests
leave in tone order. In a REWRITE job the READ of an entry always precedes its
WRITE, and READs of later tones are interleaved with the WRITEs. A request
stage presents at most one request a cycle, and a WRITE takes the cycle when
both are ready.

Phase units
^^^^^^^^^^^

theta and the measured phases m are 16-bit fractions of a turn. The loop phase
phi, the loop frequency f (turn per symbol), the rewrite slope s and the
rotation angles are 24-bit fractions of a turn, so a 16-bit phase p enters
them as p x 2^8. All phase arithmetic wraps modulo one turn. A rotation by r
is a multiplication by exp(+j 2 pi r / 2^24), and each job rotates antenna a
by:

=========  ==================================================================
Job        Rotation angle r of antenna a (modulo 2^24)
=========  ==================================================================
STORE      theta x 2^8
ADD        theta x 2^8 - phi_a - d x f_a
REWRITE    -(m_cur,a x 2^8) - d x s_a, with s_a = 0 when job_first is 1
=========  ==================================================================

d x f_a and d x s_a are formed by adding or subtracting f_a or s_a ``|d|`` times,
so every distance from -16 to 15 is exact modulo 2^24.

Rotation
^^^^^^^^

The rotator uses the shared quarter-wave table. With P = r[23:14],

   S = sine(P),  C = sine((P + 256) mod 1024),

where sine(P) = round(32767 sin(2 pi (P + 0.5) / 1024)), so the angle used
is the centre of the 1/1024-turn interval that holds r. The error is at most
1/2048 turn (0.18 degree), and the table values are at most 32767 in
magnitude. A sample x + jy (16-bit I and Q) gives

   I' = floor((x C - y S + 2^14) / 2^15)
   Q' = floor((x S + y C + 2^14) / 2^15)

The products are at most 32768 x 32767 in magnitude, so each sum including
the rounding constant stays below 2^31 and I' and Q' lie in -65534 to 65534
(17 bits). No saturation occurs in the rotator.

STORE saturates I' and Q' of each antenna to -32768 to 32767 and writes
{Q'1, I'1, Q'0, I'0}, 16 bits each with I'0 in bits 15:0. Saturation occurs
only when a bin lies outside the circle of radius 32767. ADD and REWRITE sum
the antennas, I = I'0 + I'1 and Q = Q'0 + Q'1 (18 bits, at most 131,068 in
magnitude), and send {Q, I} with each sign-extended to 32 bits.

Each multiplier spans two register stages. The first forms the partial
products of the multiplicand with the upper (signed) and lower (unsigned)
byte of the coefficient, 24 bits each, and the second adds them. The rotator
takes a sample for two cycles: in the first, the multipliers form x C and
y S, and in the second x S and y C. The complex sum and its rounding
constant have a stage of their own.

DMRS correlation
^^^^^^^^^^^^^^^^

Tone t uses code q = DMRS_REF[2t' + 1 : 2t'] with t' = t mod 12, standing for
the reference r = exp(j pi (2q - 3) / 4). The product y conj(r), scaled by
sqrt(2), is formed from u = I - Q and v = I + Q with adds only:

=====  ====================  ==============
q      conj(r) x sqrt(2)     term (I, Q)
=====  ====================  ==============
0      -1 + j                (-v, u)
1      1 + j                 (u, v)
2      1 - j                 (v, -u)
3      -1 - j                (-u, -v)
=====  ====================  ==============

The scale does not change the angle. Each term is at most 65,536 in
magnitude (18 bits), so the sum over 72 tones stays below 2^23 and the
correlation C_a = (X, Y) of each antenna is held in 24 bits without overflow.

Angle
^^^^^

``nbfe_cordic`` finds the angle of (X, Y) in vectoring mode. One CORDIC
serves antenna 0 and then antenna 1.

#. Normalization: while both X and Y lie in -2^22 to 2^22 - 1 and fewer than
   23 shifts have been made, both are doubled. This makes the accuracy
   independent of the signal level. A zero vector stops after 23 shifts.
#. Half turn: if X < 0, X and Y are replaced by their one's complements
   (-X - 1, -Y - 1) and z = 2^19, otherwise z = 0. The complement stands in
   for the negation and moves the angle by at most 2^-22 radian.
#. Sixteen iterations, i = 0 to 15: if Y >= 0, X += floor(Y / 2^i),
   Y -= floor(X / 2^i) and z += A_i, otherwise X -= floor(Y / 2^i),
   Y += floor(X / 2^i) and z -= A_i, using X and Y from before the
   iteration. z is a 20-bit fraction of a turn.
#. Result: angle = (z + 8) >> 4, modulo 2^16.

A_i = round(2^20 atan(2^-i) / (2 pi)) is 131072, 77376, 40884, 20753, 10417,
5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10 and 5 for i = 0 to 15. X and Y
are 26-bit registers: after normalization the magnitude is below
2^23 x sqrt(2), and the CORDIC gain of 1.647 keeps it below 2^25. The angle
error is bounded by the residual angle after the last iteration
(atan(2^-15), 0.32 LSB of a 16-bit turn), the table rounding (16 x 2^-21 turn,
0.5 LSB) and the final rounding (0.5 LSB), 1.32 LSB in all. A sweep of 4,096
angles at each of 24 magnitudes from 1 to 2^23 gives a largest error of
1.009 LSB (``make unit`` at commit 497a6fe).

The measured phase is m_a = angle + theta (modulo 2^16). Each iteration takes
two cycles, a shift and an add, and the CORDIC takes 36 + k cycles for an
antenna, where k (0 to 23) is the number of normalization shifts.

Phase and frequency loop
^^^^^^^^^^^^^^^^^^^^^^^^

Each channel and antenna holds phi (24 bits), f (24 bits), m_prev and m_cur
(16 bits each). All four reset to 0. A DMRS job updates antenna a with
M = m_a x 2^8:

* job_first = 1: phi = M and f = 0.
* Otherwise: p = phi + 7 f, e = M - p as a signed 24-bit value,
  phi = p + floor(e / 2^phase_shift) and f = f + floor(e / 2^freq_shift).

Both cases then set m_prev to the old m_cur and m_cur to m_a. Here
phase_shift and freq_shift are the LOOP fields of the job's channel. With
gains A = 2^-phase_shift and B = 2^-freq_shift, one DMRS interval (seven
symbols) maps the phase error and the interval frequency error F = 7 f
through the matrix ((1 - A, 1 - A), (-7B, 1 - 7B)), whose characteristic
polynomial is

   z^2 - (2 - A - 7B) z + (1 - A).

The loop is stable when 7B < 4 - 2A, that is for every phase_shift when
freq_shift is 2 or more, for phase_shift of 3 or more when freq_shift is 1,
and never when freq_shift is 0. The wrap of e to half a turn limits the pull-in
range to half a turn per DMRS interval, below 1 kHz on the 15 kHz grid (0.5 ms
slots) and below 250 Hz on the 3.75 kHz grid (2 ms slots).

==========  =====  ======  ============================================================
LOOP        A      B       Behaviour
==========  =====  ======  ============================================================
0x30        1      1/8     reset value, poles at 0 and 0.125, acquires within two DMRS
0x42        1/4    1/16    poles of radius 0.87, slow to acquire
==========  =====  ======  ============================================================

The loop steers only ADD jobs, so it matters for sets of two or more
transmissions. With LOOP = 0x42, a 500 Hz offset at 15 kHz (a quarter turn
per slot) leaves 0.75 x 1/4 = 3/16 turn of phase error after the second DMRS,
which puts the following REs in the wrong QPSK quadrant. With 0x30 the phase
follows each DMRS exactly and the frequency error shrinks by 1/8 at each
update, at the cost of no averaging of the phase noise.

Rewrite interpolation
^^^^^^^^^^^^^^^^^^^^^

A REWRITE job derotates each antenna of a stored entry by its phase at the
job's symbol, taken from the last two DMRS phases of its channel. The slope is

   s = floor((D x 2396745 + 2^15) / 2^16),

where D is m_cur - m_prev as a signed 16-bit value and 2396745 is
round(2^24 / 7), so s approximates D x 2^8 / 7 in 24-bit turns per symbol.
D x 2396745 is at most 2^37 in magnitude and is formed in 38 bits by seven
steps of acc = 8 acc + D (2396745 is octal 11111111). s fits 22 bits and is
within 0.58 LSB of the exact value, so the interpolated phase
m_cur x 2^8 + d s is within 7 LSB of 24 bits (2^-21 turn) for ``|d|`` <= 11.
When job_first is 1 the slope is 0 and every symbol takes m_cur.

Reads
^^^^^

Each antenna reads its own macro. A read is presented for one cycle
(rd_valid and rd_addr from registers) and the next cycle carries no request,
in which rd_ready of the previous cycle is seen through a register. An
accepted read is followed by the next tone's read, a refused one is presented
again with the same address, so each macro receives at most one read every
two cycles and never the same read twice. The data is taken from rd_data
three cycles after the accepted read. Each antenna has a two-entry queue,
and a read is started only while fewer than two of the antenna's reads are
waiting to be consumed. Two entries cover the read loop at one tone every
four cycles.

A REWRITE job reads entry (entry + t) with an acc_op READ, places bits 31:0
of acc_rdata in antenna 0's queue and bits 63:32 in antenna 1's, and obeys the
same limit of two per queue. READ data may return at any latency, in order.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

Once both queues hold a tone and the coefficients are ready, the tone is fed
in four cycles: antenna 0 for two cycles, then antenna 1 for two. An
antenna's result leaves the rotator four cycles after its second cycle, and
the tone's request is presented in the cycle after antenna 1's result, eight
cycles after the tone's first cycle. The coefficients are computed from the
cycle after the job is taken and take, per antenna, 3 cycles for STORE,
5 + ``|d|`` for ADD and for REWRITE without a slope, and 13 + ``|d|`` for REWRITE with
a slope.

The table counts cycles from the cycle in which the job is taken to the cycle
of job_done, for n tones and ``|d|`` steps, with rd_ready always high and READ
data returned two cycles after the request. Refused reads delay a job by up
to two cycles each.

==================================  ========================
Job                                 Cycles
==================================  ========================
STORE                               4n + 11
ADD                                 4n + 15 + 2 ``|d|``
REWRITE, job_first = 0              4n + 31 + 2 ``|d|``
REWRITE, job_first = 1              4n + 15 + 2 ``|d|``
DMRS                                4n + 89 + k0 + k1
==================================  ========================

k0 and k1 are the normalization shifts of the two antennas (at most 23 each),
so a DMRS job of 72 tones takes at most 423 cycles.

Load
^^^^

At 15 kHz with 72 tones on both channels, each channel brings one capture
job (at most 423 cycles) per symbol period of 8,384 cycles and, in a set's
first transmission, one REWRITE job (at most 341 cycles) per data symbol,
which loads the unit to about 18%. The largest burst follows the set's second
DMRS, after which nine REWRITE jobs per channel become due, 18 x 341 cycles in
all. The capture half of a symbol must be read within the time that the FFT
leaves, at least 2,300 cycles after xf_done, so capture jobs are to be issued
ahead of waiting REWRITE jobs. A capture job then waits for at most one
running job.

Clock and reset
^^^^^^^^^^^^^^^

The clock gate's enable is job_valid OR busy, and its test enable is
test_mode AND scan_en. busy rises in the cycle after a job is taken and falls
in the cycle after job_done, so the edge that clears job_done, acc_valid and
rd_valid is the last one before the clock stops. The configuration inputs
are read with the job fields, and the other inputs only while busy.

Control registers, the job fields, the loop state and the request registers
reset asynchronously to 0. The datapath registers (queues, rotator,
correlation, CORDIC vector and angle, held antenna-0 result) have no reset.
Each is written before it is used, under a valid flag or a state that is
reset. A reset abandons a running job without job_done and leaves the loop
state at 0.

Bank gates
^^^^^^^^^^

A register bank that loads under an enable of its own has its own
``nbfe_clock_gate`` in place of the hold multiplexers. Every bank gate takes
the unit's ungated clk, and its enable is the AND of the unit gate's enable
(job_valid OR busy) and the bank's load condition, so no register is behind
two gates. Its test enable is test_mode AND scan_en, as for the unit gate, so
scan shift clocks every register. A bank loads at the edge that ends a cycle
in which its enable is high, as through the multiplexer in release 1.0, and
the unit's outputs are cycle-exact with release 1.0. Where a bank loads under
several conditions the data multiplexer between them remains.

The share is the fraction of unit clock cycles in which the enable is high,
counted over the top-level bench's workload run (+test=workload +seed=1,
9,920 cycles of the unit clock).

==========================================  ====================================  ======  =============================================  =========
Gate                                        Registers                             Bits    Load condition                                 Share
==========================================  ====================================  ======  =============================================  =========
u_job_gate                                  job fields, dmrs_ref, shifts          84      accept                                         1.3%
u_feed_gate                                 feed_count, code_index                12      accept, or feed_step = 3                       17.0%
u_count_gate                                write_count                           8       accept, or write_now                           15.8%
u_held_gate                                 held_i, held_q                        34      antenna 0 result                               14.5%
u_request_gate                              request_op, request_addr              11      write_now or entry_grant                       21.8%
u_request_data_gate                         request_data                          64      write_now                                      14.5%
u_reader.u_entry_gate                       entry_count                           8       start or entry_grant                           8.6%
u_reader.g_antenna[a].u_count_gate          read_count                            2 x 8   start or accepted                              9.8%
u_reader.g_antenna[a].u_address_gate        read_addr                             2 x 9   issue without start                            8.5%
u_rotator.u_real_gate                       real_part                             17      valid[2], not second[2]                        29.0%
u_rotator.u_result_gate                     out_i, out_q                          34      valid[2] and second[2]                         29.0%
u_dmrs.u_sample_gate                        difference, sum                       36      sample_valid                                   2.4%
u_dmrs.g_correlation[a].u_correlation_gate  correlation_i[a], correlation_q[a]    2 x 48  start, or term_valid of antenna a              2.5%
u_dmrs.u_measure_gate                       measured, phase_held, freq_held       64      MEASURE and cordic_done                        0.2%
u_dmrs.u_predict_gate                       predicted                             24      PREDICT                                        0.2%
u_dmrs.u_compare_gate                       error                                 24      COMPARE                                        0.2%
u_dmrs.g_entry[e].u_entry_gate              loop state of entry e                 4 x 80  UPDATE of entry e                              0.05%
u_cordic.u_count_gate                       shift_count                           5       start in IDLE, or a normalization step         2.0%
u_cordic.u_vector_gate                      x, y                                  52      as shift_count, PREROTATE with X < 0, ITERATE  5.3%
u_cordic.u_iterate_gate                     z, iteration                          24      PREROTATE or ITERATE                           3.4%
u_cordic.u_shift_gate                       x_shifted, y_shifted, arctangent_now  72      SHIFT                                          3.2%
u_cordic.u_angle_gate                       angle                                 16      ROUND                                          0.2%
u_phase.u_angle_gate                        angle                                 24      LOAD, OFFSET, or STEP with steps > 0           7.7%
u_phase.u_steps_gate                        steps                                 5       LOAD, or STEP with steps > 0                   6.3%
u_phase.u_addend_gate                       addend                                24      LOAD, OFFSET or ROUND                          4.5%
u_phase.u_difference_gate                   difference                            16      LOAD                                           2.6%
u_phase.u_product_gate                      product                               38      OFFSET or SLOPE                                4.8%
u_phase.g_coefficient[a].u_sine_gate        sine[a]                               2 x 16  SINE of antenna a                              1.3% each
u_phase.g_coefficient[a].u_cosine_gate      cosine[a]                             2 x 16  COSINE of antenna a                            1.3% each
==========================================  ====================================  ======  =============================================  =========

The CORDIC vector (x, y) takes x_in only in the cycle in which a start is
taken. In release 1.0 it also loaded x_in in every idle cycle, 91% of the
unit clock cycles in the same run. Those loads were overwritten before any
use, so the angle is unchanged.

Three enables would otherwise contain a magnitude compare of tones_m1 with a
count, and the read address enable also the count's increment. Their compares
are registered a cycle early from the next values of the count and of
tones_m1 (job_tones_m1 in the cycle of a start):

===============  ===============================  =====================================
Register         Stands for                       Used in
===============  ===============================  =====================================
entry_left       entry_count <= tones_m1          entry_request, so entry_grant
read_left        read_count <= tones_m1           issue of antenna a, without a read
read_left_after  read_count + 1 <= tones_m1       issue of antenna a, after a read
===============  ===============================  =====================================

Every other enable is a decode of registers of the unit and of job_valid, a
register of the set control unit. None depends on the ring clock domain or on
ring_rst_n.

The following registers keep their release 1.0 form:

=============================  ====  ==================================================
Registers                      Bits  Reason
=============================  ====  ==================================================
u_rotator inputs and products  224   load in 58.1% of unit clock cycles, most of the
                                     cycles in which the unit clock runs (sample_i,
                                     sample_q, factor_i, factor_q, the partial products
                                     and the products of both multipliers)
u_reader queue storage         128   loaded directly from the capture macro output, or
                                     from acc_rdata, which carries the repetition macro
                                     output
capture_enable, entry_enable   2     below the specification's 4-bit threshold
feed_step                      2     below 4 bits
u_phase slope_count, state     3, 3  below 4 bits
u_dmrs state, u_cordic state   3, 3  below 4 bits
single enabled bits            1     busy, antenna and ready of u_phase, subtract,
                                     antenna of u_dmrs, queue indices
every-cycle registers                no enable: pipeline valid flags, acc_valid,
                                     job_done, rd_valid, read handshake, ready_seen,
                                     entry_left, read_left, read_left_after
=============================  ====  ==================================================

Size
^^^^

A Yosys synthesis of the unit alone (generic ``synth`` and ABC area mapping to
the slow-corner library, before placement), made outside the flow and
recorded with commit b742f9b, gives the counts below. They are estimates and
include no scan or buffering.

==============================  =======  ===========
Part                            Cells    Flip-flops
==============================  =======  ===========
rotator (two multipliers)       4,184    288
one 16 x 16 multiplier          1,767    81
reader and queues               1,117    198
coefficients (with sine table)  1,852    185
dmrs (with CORDIC)              4,758    749
CORDIC                          1,577    174
whole unit                      13,214   1,640
==============================  =======  ===========

This is above the first estimate of 7,000 cells for the DMRS and combining
logic (since re-planned in the Size section). A 16 x 16 multiplier maps to
about 1,700 cells in this synthesis, so a rotator of four multipliers (one
tone every two cycles) would add about 3,600 cells more. The rotator has two
multipliers and takes a tone every four cycles, which meets the load above
with margin.

Reference model and bench
^^^^^^^^^^^^^^^^^^^^^^^^^

The reference model (model/combiner.c and model/dmrs.c) runs a job on the
capture contents and returns its accumulator requests, its READs and the loop
state. It keeps an image of each repetition buffer so that a REWRITE reads
what was written before. It is bit-exact to the RTL at this checkpoint.

The unit bench (tests/unit/combiner) generates its stimulus from
tests/cases/combiner. It synthesizes the bins of each symbol with an exact DFT
of the useful samples of one or more tones, with a frequency offset, a symbol
phase theta, the two antennas in opposite phase and noise, and runs the job
sequence of the set control unit for two channels at once: STORE, DMRS and
REWRITE in the first transmission, DMRS and ADD in later ones. It also runs
400 jobs with random fields, full-scale, tiny and zero bins and random
repetition entries. Stand-ins for the capture ports refuse reads in bursts,
and the accumulator stand-in returns READs after two to seven cycles. The
bench runs under Verilator and, four-state, under Icarus, and checks

* every request and READ of every job against the model,
* the loop state of both antennas after every DMRS job,
* one job_done per job, with no capture read still outstanding,
* no request or read outside the running job's channel,
* that the unit clock and every bank clock stay still while the unit is idle,
* that acc_op, acc_addr and acc_data change only into a cycle with acc_valid,
  and rd_addr only into a cycle with rd_valid of the job's channel,
* the number of loads per job of the banks whose contents are dead outside
  their load window: the rotator result and real part (2n in a rotating job),
  held and request data (n), the DMRS sample (2n in a DMRS job), the loop
  steps and the CORDIC angle (2), the CORDIC shift (32) and iterate (34)
  banks, the phase difference (2) and product (0 for STORE, 16 for REWRITE
  with a slope, 2 otherwise).

A separate check runs the model alone on longer sets and requires every
combined RE to lie in the quadrant of its QPSK symbol. It also holds the
CORDIC error to the bound above and the table A_i to its definition. Its
results from ``make unit`` at commit 497a6fe are below.

==================================================  ======  =====  ==============
Physics case                                        LOOP    REs    Worst error
==================================================  ======  =====  ==============
3.75 kHz, one tone, 40 Hz, 8 slots, 1 transmission  0x42    48     1.2 degrees
15 kHz, 12 tones, 500 Hz, 4 transmissions           0x30    576    11.8 degrees
15 kHz, 12 tones, -900 Hz, 4 transmissions          0x30    576    22.0 degrees
==================================================  ======  =====  ==============
