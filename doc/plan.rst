Eleuthera-NBFE specification
============================

Eleuthera-NBFE is the uplink narrowband front end of the small-cell receiver.
It receives two antennas from the digital front end (DFE) at 30.72 Msps, mixes
one NB-IoT carrier or LTE-M narrowband to DC in each extraction channel,
decimates it to 1.92 or 0.96 Msps, transforms every OFDM symbol, tracks phase
and frequency on the DMRS, combines the antennas and accumulates the
repetitions of a set. The combined resource elements (REs) leave on a 64-bit
stream to the demodulator. The block also carries the 129-bit wideband PUSCH
bus from its west edge to its east edge through exactly two register stages.

The block is one flat level, ``nbfe``, in IHP SG13G2. Its ports, registers and
externally visible behaviour are those of the interface specification
(Eleuthera-NBFE interface).

Clocks, resets and modes
------------------------

==========  ================  =====================================================
Clock       Period            Contents
==========  ================  =====================================================
core_clk    8.138 ns          datapath, control, register file, pass-through stages
ring_clk    40 ns             ring node frame logic and the ring side of the
                              handshake, asynchronous to core_clk
==========  ================  =====================================================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The configuration registers sit
in the core domain. The ring node reaches them through a request and
acknowledge toggle handshake whose address and data are held stable while
the toggle is synchronized, so the ring domain holds only the frame logic.
The reset sequencing of the handshake and the minimum reset lengths are
derived in the control section below.

==========  ======================  ==================================================
Mode        Case analysis           Clocks
==========  ======================  ==================================================
func        test_mode 0, scan_en 0  core_clk 8.138 ns, ring_clk 40 ns
scan        test_mode 1, scan_en 1  both 40 ns, every flip-flop shifts
==========  ======================  ==================================================

NUM_CHANNELS is the sizing parameter. It is 2, and the RTL accepts 2 or 3.
Each channel brings three SRAM macros, so the six macros of this floorplan fix
it at 2.

Data flow
---------

=====================  ======  ===================================================
Unit                   Copies  Function
=====================  ======  ===================================================
dfe_rx                 1       input registers, fan-out, beat counter
channel                per     symbol timer, NCO, mixer, decimator, capture writer
  channel
fft                    1       in-place radix-2 FFT on capture halves, all channels
set_control            1       grant sets, per-symbol jobs, drop and completion
combiner               1       DMRS correlation, loops, derotation, antenna sum
accumulator            per     read-modify-write of the repetition buffer
  channel
demod_tx               1       header and RE drain, two-entry output slice
ctrl                   1       grant queue, refusal, dispatch
ring_node              1       ring frames, handshake, register file
pt_pipe                1       two stages of the pass-through bus
=====================  ======  ===================================================

Each DFE beat is registered at the pins and fanned out to every channel. The
channel's NCO runs on every beat. The mixer rotates both antennas' samples
to DC and the decimator brings them to the FFT rate. The capture writer drops
the cyclic prefix and writes the useful samples of each symbol into the
filling half of that antenna's capture buffer. When both antennas of a symbol
are captured, the FFT transforms the half in place, and the set control unit
hands the symbol to the combiner as a job. The combiner reads the granted
bins, corrects the symbol phase, correlates DMRS symbols and derotates and
sums data symbols into the channel's repetition buffer. A completed set is
drained to the demodulator stream behind its header.

Memories
--------

==================  =================================  ========  ====================================
Memory              Macro                              Count     Use
==================  =================================  ========  ====================================
capture buffer      RM_IHPSG13_2P_512x32_c2_bm_bist    2 a       ping-pong halves of 256 words, one
                                                       channel   macro per antenna
repetition buffer   RM_IHPSG13_1P_512x64_c2_bm_bist    1 a       one entry per RE of a set, 32-bit I
                                                       channel   and Q accumulators
==================  =================================  ========  ====================================

Capture port A serves FFT reads and combiner reads, with the FFT first. Port B
serves capture writes and FFT writes, with the capture write first. The
repetition buffer's single port serves the accumulator ahead of the drain.
Every macro sits behind a wrapper that registers address, data and controls
on the way in and the read data on the way out, so a read returns three
cycles after it is requested. The wrappers tie A_DLY and B_DLY to 1 and tie
off the BIST inputs.

The FFT load at 15 kHz with two channels is four 128-point transforms in each
symbol period of 8,384 cycles (2,192 beats of 3.825 cycles). The FFT section
gives the cycle count of a transform and the resulting load.

Size
----

The requirements give about 32,000 cells. The first synthesis at full size
gave more than twice that, so the size is planned again from the synthesized
count by unit. The kit has neither a full adder nor a flip-flop with enable,
so every held register bit costs a multiplexer and a 16 x 16 multiplier maps
to 1,000 to 1,800 cells. The channels' multipliers and filter state and the
combiner's rotators, CORDIC and loop state make up most of the difference.

=====================  =============  ==========
Unit                   Planned cells  Copies
=====================  =============  ==========
channel                19,600         2
combiner               16,600         1
fft                    7,700          1
set_control            3,700          1
accumulator            2,400          2
ring_node              2,200          1
ctrl                   1,550          1
demod_tx               1,400          1
capture port           240            4
dfe_rx, pt_pipe        550            1
total                  78,600
=====================  =============  ==========

Counts are logic cells after synthesis with buffers left out, as the size
check counts them against 1.5 times the specification's 64,000 cells. The
planned total leaves about 18% of that limit. Placement added 12% (93,391
cells in the placement stage of run cts-1), and the clock tree and hold
repair add more. The outline follows the synthesized area at 48% starting
utilization (Implementation).

Release 1.1's bank gates remove most hold multiplexers. Its synthesis gives
74,863 cells, 71,092 of them logic cells, against 85,030 and 80,145 for
release 1.0, with 10,173 flip-flops and 111 clock gates. The outline stays
1.0's, which 1.1's synthesized area fills to 46.2% at the start.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) a register-to-register path has about
6.9 ns for logic and wire. The period of 8.138 ns (Speed grade 122.88 MHz,
below) loses 0.26 ns of setup uncertainty, about 0.41 ns of derate at 5%,
about 0.45 ns of clock to output and 0.15 ns of setup. Releases 1.0 to 1.1.1
were built for 8.51 ns, where the same sum left about 7.3 ns.

=====================  ================================================================
Path                   Rule
=====================  ================================================================
SRAM read              clock to read data is 6.4 ns (512x64) to 6.7 ns (512x32), about
                       7.0 ns with derate. Read data goes straight into the wrapper's
                       output register, placed within about 100 um of the pins.
SRAM address and data  setup is negative but hold is 0.9 to 1.1 ns at the slow corner.
                       Inputs come from the wrapper's registers through at most one
                       multiplexer. The macros are clocked ahead of their interface
                       registers, and delay cells cover the rest of the hold.
16-bit multipliers     every multiplier spans two register stages, and the sum of a
                       complex multiply has a stage of its own.
between zones          a signal that travels more than about 600 um or crosses the
                       pass-through band is registered at both ends and carries no logic.
ports                  registered at the pin with no logic, except demod_tready, which
                       drives the output slice's load enables.
ring to core           held data qualified by a synchronized toggle, bounded by a
                       maximum delay of one core period.
=====================  ================================================================

Placed timing at the slow corner, with scan flip-flops, clock gates, derate
and uncertainty, must come within 5% of the period (0.41 ns) before routing
starts.

Speed grade 122.88 MHz
----------------------

The chip's clock plan takes the core clock from the LTE reference at
122.88 MHz, four times the DFE sample rate of 30.72 Msps, in place of a
separate 117.5 MHz output, so core_clk is 8.138 ns from release 1.2 on.
Every figure of releases 1.0 to 1.1.1 in the records is at 8.51 ns unless it
says otherwise.

What changes with the period:

* Clocks. core_clk is 8.138 ns in func. ring_clk (40 ns), the scan shift
  clocks (40 ns), the uncertainties (0.26 ns setup, 0.05 ns hold) and the 5%
  derates stay. Every bound of one core period, on the ring-to-core
  crossings and on the asynchronous reset inputs, becomes 8.138 ns. The
  constraints take the period from one variable.
* Port budgets. The external delay of a port is the neighbour's logic and
  wire, which does not get faster with the block's clock, so each
  core-clock budget keeps its 117.5 MHz time: the larger of the stated time
  and its share of 8.51 ns. Taking the larger covers the 117.5 MHz shares
  exactly, where a rounded time (3.40 ns for 40%, 4.68 ns for 55%) would
  fall short of them by up to 4 ps (review S2).

  ======================================  =============  ==================
  Ports                                   Share          Budget
  ======================================  =============  ==================
  DFE, demodulator, test and other ports  40%            3.404 ns
  pt_in, pt_out                           50%, 4.26 ns   4.26 ns each side
  grant_valid, grant_data, sf_strobe,     45%            3.83 ns
  grant_ready
  ring_in_*, ring_out_*                   40% of ring    16 ns
  revision B: demod_tvalid, demod_tlast,  52%            4.43 ns
  demod_tdata
  revision B: grant_valid, grant_data     55%            4.681 ns
  ======================================  =============  ==================

  The ring entry names only the ring data ports, so the ring reset and the
  ring clock do not take a share of ring_clk (review S3). The block's part of
  each core-clock port path shrinks by 8.51 - 8.138 = 0.372 ns.
* The 117.5 MHz grade. It needs no layout of its own: every external delay is
  at least 1.1.1's, every internal budget is shorter, and hold does not
  depend on the period. One timing run of release 1.2's final database with
  the period at 8.51 ns backs this.
* Gating checks. A clock gate samples its enable one gated-subtree latency
  ahead of its bank, so its enable path also loses 0.372 ns. The latencies
  set on the gates before the tree (Test and clock gating) stay.
* Power. The workload counts cycles, so at 8.138 ns the same activity comes
  4.6% faster. Release 1.1.1's 66.51 mW on the workload at the typical
  corner becomes 66.51 x 8.51 / 8.138 = 69.55 mW. The limit is 73.0 mW, that
  figure with 5% for a synthesis at the shorter period, so that a build that
  loses much of 1.1's bank gating fails it (review S1).
* Throughput. The bench counts cycles, so the limit stays 263 sample pairs a
  kilocycle. At 122.88 MHz the DFE delivers a pair every 4.0 cycles, inside
  it.
* Unchanged: function, C model, the top-level bench, outline and die area,
  macros and their places, the pins of both revisions, power grid, clock
  gating structure, scan targets and the chains' rules.

Release 1.1.1's layout keeps +0.052 ns of setup slack at 8.138 ns (run
before-1). Five endpoints are under +0.15 ns, all in one family: the
accumulator's forwarding, from the stage-3 address through four address
compares, the forwarding select and the 32-bit add into the write buffer
(39 to 46 stages). The accumulator therefore makes its compares a cycle
earlier (Accumulator, in Set control and accumulation), so that a new
placement starts with margin.

Test and clock gating
---------------------

Mux-D scan uses the kit's scan flip-flops. The flow stitches the chains after
placement: chain 11 holds the ring_clk domain and chains 0 to 10 hold the core
domain, at most about 1,000 flip-flops each. test_mode bypasses the reset
synchronizers. With test_mode and scan_en high, every clock gate is open. No
chain ends on a synchronizer's first stage.

Clock gates (the kit's sg13g2_slgcp_1 behind the wrapper nbfe_clock_gate)
stop each channel, the FFT, the combiner and the register file while they
are idle. These are the unit gates.

The kit has no flip-flop with an enable, so in release 1.0 every register
that holds did so through a multiplexer and was clocked in every cycle. On
the workload at the typical corner the clock network took 78.1 mW of
107.96 mW: 45.8 mW in the tree, whose buffers were all sg13g2_buf_16, and
32.3 mW in the flip-flops' clock pins (run power-1). Release 1.1 therefore
builds the tree from sg13g2_buf_8, which had the same insertion delay and
skew in a trial tree on 1.0's placement with 39% less clock power, and
gives register banks gates of their own.

A bank gate with its own sg13g2_buf_8 leaf (30.84 and 23.59 um2) costs
less area than the multiplexers it removes (18.14 um2 each) from four
flip-flops. By power it pays from two flip-flops at one load in 3.8 cycles
(run power-1, Break-even width). A bank of four or more flip-flops that
load under one condition is therefore clocked through its own gate, except
for these, which keep their multiplexers (review P1):

* port registers and every bank whose enable depends on a port, such as the
  demodulator output slice under demod_tready and the grant register
* banks that load in most of the cycles in which their unit's clock runs
  (the integrator stages, the FIR accumulator, the rotator's multipliers)
* the synchronizers, the reset synchronizers and the pass-through stages
* the SRAM interface registers, whose hold and read margins were closed with
  the macros clocked early, and registers loaded directly from an SRAM
  output (the combiner's read queues)

A gate samples its enable at the rising edge at its own clock pin, earlier
than its bank's flip-flops by the latency of the subtree it drives, and it
has a setup time of its own. A gate enable is therefore a register of the
gate's own domain or a shallow decode of such registers (AND, OR, a small
selection, an equality compare with a constant), never a multiplier, an
adder, a magnitude compare, an SRAM output or a port. Where an enable had a
magnitude compare (the combiner reader's counts), the compare is registered
a cycle early from the next count. No enable depends on logic that the
other domain's reset clears asynchronously (review P2). The register-file
gate's enable uses the synchronized request toggle and no ring_clk
register, and the ring-reset-at-core synchronizer that enters it is reset
by the core reset only. The gates of a bank with an asynchronous reset also
open while the reset is asserted, so that the reset value is clocked in as
it was with a free-running clock.

No flip-flop sits behind more than one gate (review P5). In a unit with a
unit gate, a bank gate takes the unit's ungated clock and the AND of the
unit gate's enable and its own, both registered, and the unit gate clocks
only the flip-flops outside its banks. Every gate's test enable is
test_mode AND scan_en, so shift clocks every flip-flop and capture uses the
functional enables.

=================  ==========  ==========
Unit               Unit gates  Bank gates
=================  ==========  ==========
channel, each      1           13
combiner, dmrs     1           37
fft                1           8
accumulator, each  0           2
set_control        0           13
ctrl               0           12
ring_node          1           3
dfe_rx, demod_tx   0           3
total              5           106
=================  ==========  ==========

Two of ring_node's bank gates are in the ring_clk domain under the same
rules. Each unit's document lists its banks, their enables and what stays
ungated.

Before the clock tree is built, placement and global-route timing would see
a gate's clock pin and its bank at the same ideal latency, so an enable
would be timed against the full period (review P4). The functional
constraints therefore set each gate's clock pin early until the tree is
built, unit gates by 1.5 ns and bank gates by 0.85 ns, and the gate's
output pin back to zero, because an ideal latency on a pin also reaches
every register behind it. The figures are rounded up from the largest leads
of a gate over the mean arrival at its registers in a trial tree of 1.1
(1.41 and 0.81 ns at the slow corner with placement wires, run tree-1,
trial v6), and the flow's tree keeps within them (1.26 and 0.80 ns, run
route-8). The flow removes these latencies once the tree is built, and
reads each gate's actual lead, the insertion delay and the port registers'
latency and skew right after the tree.

The tree is built from sg13g2_buf_8 with buffers every 300 um and leaf
clusters within 60 um. With buffers every 100 um, as in 1.0, the bank gates
lengthened the mean register latency by 0.26 ns, because the tree builder
balances a gate's clock pin as if it were a register and the gate's subtree
comes on top (run tree-1). Every 200 um the trunk ahead of the late bank
gates was still a chain of about fifteen buffers, and sign-off read the
mean latency 0.044 ns over 1.0's (run signoff-11a); every 300 um shortens
it by 0.37 ns with global-route wires, the reading that ranks trees as
sign-off does (run tree-7). The tighter clusters keep the port registers
close to their mean (run tree-4). The tree builder gives a small gated net
one root buffer for all its leaf clusters, so right after the tree the
flow splits the loads of every clock driver over the Liberty's fanout limit
of eight behind new buffers.

Units
-----

.. include:: units/channel.rst

.. include:: units/fft.rst

.. include:: units/combiner.rst

.. include:: units/sets.rst

.. include:: units/control.rst

Implementation
--------------

.. include:: units/floorplan.rst

Revision B
----------

Revision B is an ECO on revision A's final routed database, proved equivalent
to the unchanged RTL. The 67 demodulator pins move to the east half of the
south edge and their output delay rises to 4.43 ns (52% of 8.51 ns). The
grant input delay (grant_valid and grant_data) rises to 4.681 ns (55% of
8.51 ns), and sf_strobe keeps 3.83 ns. The clock tree is frozen, so the
port registers keep their leaves, and at most 1,000 standard cells may be
added or moved. Revision A prepares for it: the demodulator port registers
sit in the south-east zone between both pin sites, the grant registers sit
at the grant pins, and the east part of the south edge holds no macro.

The ECO (eco/revision_b.tcl) moves the pins into the window from core x
2,100 to 2,500 um on the south edge, keeping their order around the
south-east corner, and puts a buffer beside each new pin. Repair then runs
with every other net and cell held, counting the slow corner's wire
capacitance 12% above the platform's, as sign-off does. Unchanged cells
are locked during legalization, the ECO stops if more than 1,000 cells are
added or moved, and only the changed nets are routed again, incrementally on
the routed database. Revision B has its own sign-off configuration with these
budgets ahead of revision A's limits and a frozen table for ports, logic,
clock tree, outline and the other pins.

Verification
------------

A bit-exact C reference model (model/) gives the NCO, decimator, FFT and
combiner outputs. A unit bench compares each of those units with the model at
its checkpoint. Comparing RTL and model at intermediate points of the datapath,
rather than only end to end, follows the practice described in "A Case Study
on Formal Equivalence Verification Between a C/C++ Model and Its RTL Design"
(section 5.2, Verification Strategy), where intermediate equivalent points
split a long cone of influence into small comparisons. Here the points are
compared in simulation.

The top-level bench (tb/) holds the design once and drives it from two
scenario engines. The first is written from the interface document. Its
stimulus is generated from the SC-FDMA signal definition of TS 36.211
(Physical channels and modulation, SC-FDMA baseband signal generation) and
not from the model, and it holds each resource element to a tolerance in
phase and magnitude around its transmitted symbol. It checks the
demodulator stream end to end, the grants, the ring, each reset alone and
together, and the throughput figure. The second predicts every resource
element with its own bit-exact model of the datapath, written from the unit
documents' arithmetic, and compares each one exactly. It reads every
register after each error flag, drives the mixer into saturation, stops and
restarts each channel at stepped distances from the end of a decimation
block, runs the 256-point FFT beside 15 kHz sets, sends ring frames back to
back into both result slots, runs two-slot sets with their phase-slope
rewrites, and stalls the demodulator until a set is dropped.

Sign-off allows twelve runs, so a run can hold one scenario of each engine
in sequence. Each scenario starts from its own power-on reset, prints its
own check count, and a failed check ends the run with BENCH FAIL. A
bit-exact scenario starts at the clock phase that its power-on sequence was
written for, so it sees the same clock edges as a run of its own. The
bench's planted faults (`make bench-faults`) make each expectation wrong in
turn, and each such run must fail.

RTL freeze
----------

The RTL is frozen at commit 497a6fe. On the frozen RTL the benches cover
98.9% of the lines and 98.1% of the branches with no exclusion (run mut-1),
and the flow of commit bcaebbc meets setup and hold after global routing with
estimated parasitics (run grt-2). From freeze on, coverage runs in CI, and an
RTL change needs a reason from a report, a review finding or a failing test.
