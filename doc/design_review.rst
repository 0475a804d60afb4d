Design review
=============

The plan was checked against worked failure cases before design work. Each
row gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. A cover marked open has no
passing run yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The UE restarts the half-subcarrier phase at every symbol while the NCO
       ran freely, so 15 kHz symbols sat up to 167 degrees from the DMRS and
       four of seven symbols were inverted.
     - high
     - A second accumulator latches the symbol-referenced phase at each
       symbol's first useful beat, and the combiner removes it.
     - bench scenario multitone (every symbol of a 15 kHz multi-tone set);
       combiner unit bench
   * - R2
     - The first transmission had no phase estimate, so antennas at 0 and 180
       degrees cancelled; a 3.75 kHz tone updated once a repetition aliased a
       40 Hz offset.
     - high
     - Loop per antenna updated at every DMRS symbol. The first transmission
       is stored uncombined and rewritten once the DMRS on both sides of
       each symbol are known.
     - bench scenarios multitone (opposite antennas, block length 1) and
       single_tone (40 Hz offset)
   * - R3
     - With eight repetitions the UE changes scrambling every four, so
       accumulating all eight summed different data.
     - high
     - A set is one block of identical transmissions, with its own grant.
     - bench scenario multitone (two blocks of four as two sets)
   * - R4
     - A refused set left the demodulator out of step, and two sets finishing
       together left in an undefined order.
     - medium
     - Header beat ahead of every set, header alone for refused or dropped
       sets, fixed pick order between sets.
     - bench scenario grants (516-RE grant between two good ones, both
       channels finishing together)
   * - R5
     - The throughput figure could only pass in very long runs, and the
       workload ran faster than 30.72 Msps.
     - medium
     - The figure counts beats and cycles between the first and last DFE
       beat, loss is judged separately, and the strobe comes every 30,720
       beats.
     - bench scenario workload
   * - R6
     - A reset of one domain alone replayed a held ring write or invented an
       access.
     - high
     - Each side blocks the handshake when it sees the other domain's reset
       and only then clears its half. Frames during a core reset get an error
       status and are never executed later.
     - bench scenario resets; ring unit bench (reset in every cycle of a
       handshake)
   * - R7
     - A registered demod_tready sent every RE twice.
     - medium
     - demod_tready drives the output slice's load enables directly.
     - bench scenario backpressure (random demod_tready)
   * - R8
     - A stalled demodulator let the next set overwrite an undrained buffer
       without a status.
     - medium
     - A set's first symbol waits for the drain, and a symbol not read before
       the channel's next symbol is captured drops the set as overrun.
     - bench scenario backpressure (ready low just under and just over the
       bound)
   * - R9
     - A core reset blanked the pass-through bus.
     - medium
     - The pass-through flops have no reset.
     - bench scenario passthrough
   * - R10
     - Abutted repetition buffers break Metal2 and NWell spacing at the seam.
     - high
     - R0 and R1 never abut. They stood 2 um apart under a placement
       blockage up to route-2 and stand 111 um apart since place-4.
     - floorplan check in CI; sign-off's DRC passes on route-1 with the
       2 um gap (runs/route.rst)
   * - R11
     - Slow-corner hold at the SRAM inputs is 0.9 to 1.1 ns against about
       0.4 ns of clock to output.
     - medium
     - Macros clocked ahead of their interface registers, delay cells for the
       rest.
     - sign-off's hold on route-1 passes in both modes at all three
       corners, extracted
   * - R12
     - The locked cell count allows three times the planned size.
     - medium
     - None. The locked figure is a ceiling. The planned size is held by the
       cell count by unit at every synthesis.
     - cell count by unit in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A single tone is phase-continuous, so at 15 kHz tone 2 each FFT window
       sees a further 50.6 degrees, which the DMRS loop cannot see.
     - high
     - SYM_WORD is k times the subcarrier spacing for a single tone, so the
       latched symbol phase removes the step.
     - bench scenario single_tone (15 kHz, k = 2)
   * - S2
     - The length of a transmission was undefined, and reading it as the whole
       codeword summed slots 0, 0, 2 and 2.
     - high
     - A multi-tone NB-IoT transmission is one two-slot unit, and every block
       of identical transmissions has its own grant.
     - bench scenario multitone (6 tones, 2 slots, block length 4)
   * - S3
     - A 32 ms single-tone set derotated from one final frequency estimate
       turned a 4 Hz error into 46 degrees.
     - high
     - The first transmission is rewritten symbol by symbol from the DMRS
       phases on either side, with extrapolation only outside the first and
       last DMRS.
     - bench scenario single_tone (4 Hz offset); combiner unit bench
   * - S4
     - A ring reset during a register write could store a mix of old and
       cleared bits while the core keeps running.
     - high
     - The core side copies address and data before the write and blocks on
       the synchronized ring reset before the ring side clears its half.
     - ring unit bench and bench scenario resets (reset in mid-write)
   * - S5
     - A waiting set that starts late could be overwritten by the next symbol
       and still be reported complete.
     - medium
     - Port A gives the FFT priority, and a symbol not read before the
       channel's next symbol is captured drops the set as overrun.
     - bench scenario backpressure (held first symbol)

Floorplan review
----------------

The first routed runs showed that the global router blocks every layer over
an SRAM, so the pass-through bus could not cross R0 and R1. The repetition
buffers moved to the north-east corner, stacked with their pins facing
south, and the band and every port's path were kept free of macros. The
changed plan was checked against worked failure cases in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - With channel 0's front end, the dmrs, the combiner, set control, ctrl
       and ring_node all north of the band, the north half west of the
       repetition buffers held 65% of its free area at synthesis (about 89%
       after routing) against 27% south of the band.
     - high
     - The dmrs moves south of the band beside the FFT, set control sits
       beside slice 1 under R1, ctrl and ring_node spread south of the north
       pins, and the band is centred about 60 um below mid-height.
     - placement density by zone on place-4 (north of the band 1.06 times
       the mean, north pins 0.62, slice 0 channel 0.45) and no overflow at
       global route on grt-3 (runs/corner.rst)
   * - F2
     - The drain from slice 0 through its channel, across the band and to
       demod_tx runs about 2.4 mm, and a return that finds demod_tx's output
       slice full could be lost.
     - medium
     - None in the RTL. demod_tx drops such a return and reads the entry
       again, and its replay tracks exactly the three register stages of
       the read round trip.
     - setup of the slice to demod_tx paths at global route (grt-3,
       +3.02 ns) and sign-off's setup on every endpoint of route-5e,
       these included (runs/corner.rst); bench runs with random demod_tready
       during drains of both channels (multitone, single_tone, lte_m,
       backpressure, resets) on the final RTL, run mut-1 (runs/function.rst)

Power recovery review
---------------------

Release 1.1 gates enabled register banks to cut the power of the signed-off
block. The changed plan was checked against worked failure cases across the
whole design in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The demodulator output slice loads under demod_tready, a port, and the
       grant register under grant_valid and grant_ready. A gate on either
       takes its enable from a port, or registers the ready and sends every
       RE twice, and the gate with the buffer that 66 clock pins need adds
       latency to port registers under revision B's 52% output budget.
     - high
     - Port registers and every bank whose enable depends on a port stay
       ungated.
     - bench runs with random demod_tready and the grants run on 1.1's
       RTL (run mut-2, 16 of 16 runs); port registers within 0.300 ns of
       their mean after the tree (route-8, 1.0: 0.221 ns); A's port budgets
       and port skew (0.220 ns) at sign-off (signoff-12a); B's budgets at
       sign-off, worst demodulator output +1.332 ns (signoff-12b)
   * - P2
     - A ring write makes the synchronized request toggle differ from the
       last one seen, so a register-file gate's enable is high for the next
       core edge. If ring_rst_n cleared logic on that path asynchronously,
       the enable could fall while the latch is open and pass a short clock
       pulse to the bank.
     - high
     - Gate enables come only from registers of the gate's own domain, and
       none depends on logic that the other domain's reset clears
       asynchronously.
     - bench runs with each reset alone and together on 1.1's RTL (mut-2);
       ring unit bench sweeping core, ring and both resets over every
       cycle of a frame; the same runs on both netlists and the crossing
       check at sign-off (signoff-12a, gatesim 24 of 24, crossings 12 of
       12)
   * - P3
     - Removing the hold multiplexers lowers the starting utilization below
       48%.
     - medium
     - None to the outline. The die stays 1.0's, the specification states
       1.1's utilization beside the outline's derivation, and no logic is
       added to reach a size.
     - floorplan check on place-8's database (die 2,571.8 x 1,732.5 um,
       49.8% without buffers, 46.2% at the start); the outline goal and the
       floorplan check on the final database (signoff-12a, make checks)
   * - P4
     - Before the tree a gate and its bank share zero latency, so an enable
       path is checked against the full period, while after the tree the
       gate's clock is early by its subtree's latency.
     - medium
     - Placement and global-route timing put a latency on each gate's clock
       pin, and the gating checks meet with margin before detailed routing.
     - gating setup +1.850 ns at placement (place-8), +0.605 ns after the
       tree, +1.517 ns at global route, +1.215 ns at the slow corner with
       sign-off's extraction (route-8; signoff-12a, whose slack check
       passed)
   * - P5
     - A second gate level would lengthen the branches farthest from the
       clock entry (channel 1's front end in the south-west).
     - medium
     - At most one gate between the root and any flip-flop: a bank gate in a
       unit with a unit gate takes the ungated clock and the AND of both
       registered enables. Insertion delay, port-register latency and port
       skew are read right after the tree is built.
     - route-8's tree against 1.0's: mean register latency 2.745 against
       3.182 ns, latest 3.086 against 3.517 ns, port registers within
       0.300 against 0.221 ns of their mean, right after the tree with
       placement wires (runs/clock_tree.rst, tree-7); at sign-off 2.432
       against 2.742 ns insertion (signoff-12a). Route-7's tree, every
       200 um, had read 2.786 ns at sign-off, 44 ps longer, which led to
       the 300 um spacing

Bench review
------------

Release 1.1.1 folds the two top-level benches into one, so that a run can
hold a scenario of each engine in sequence. The changed bench was checked
against worked failure cases in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - A scenario that follows another in its run starts with what the
       first left behind: SRAM contents, registers without a reset, clock
       gate latches and a stream cut off mid-set. A check could then pass
       or fail on the earlier scenario's account.
     - high
     - Each scenario starts with its own power-on reset of both domains
       after the other engine's clocks have stopped, and the bit-exact
       engine restores every input to its idle value first. SRAM contents
       are not cleared, as after a reset on the chip.
     - every run passes with seeds 1 to 4 (seeds-1); gatesim's random
       starts fill the memories ahead of a run's first scenario, and the
       second starts on what the first wrote; each bit-exact scenario
       gives the check counts of a run of its own within 24 core cycles
       (runs/function.rst)
   * - V2
     - The bit-exact engine's power-on sequence and restart distances were
       written for fixed phases of the core and ring clocks. A later start
       moves the ring clock against the core clock.
     - medium
     - The bench starts a bit-exact scenario only at a core clock edge
       where both clocks stand as at its own time 0, which recurs every
       4,000 core cycles.
     - the restart scenarios' planned-cycle checks at seeds 1 to 4
       (seeds-1) and the planted faults on them (faults-1)
   * - V3
     - A multiplexer from the two engines to the design's inputs, as a
       continuous assignment, reached the asynchronous resets only at the
       next clock edge in Verilator 5.046, so a reset pulse between edges
       went unseen by the design while the engine expected it.
     - high
     - A process copies the active engine's outputs to the design's inputs
       on every change.
     - passthrough and resets scenarios, which pulse each reset between
       clock edges (seeds-1)
   * - V4
     - A failed check in a scenario's last step could be followed in the
       same time step by the scenario's end and the run's BENCH PASS.
     - high
     - An engine reports its scenario done only when no check has failed.
     - planted fault 44 on the last check of a bit-exact scenario
       (faults-1)

Speed grade review
------------------

Release 1.2 closes the block at core_clk 8.138 ns (Eleuthera-NBFE
specification, Speed grade 122.88 MHz). The changed plan and limits were
checked against worked failure cases at the new period. Recomputed without a
failing case: the accumulator path (+0.05 ns on 1.1.1's layout), the
scan-mode reset recovery against an 8.138 ns bound (+1.49 ns), the
pass-through outputs (+1.17 ns), revision B's demodulator outputs
(+0.96 ns), the SRAM read margin before useful skew (0.69 ns) and the
clock-gate enable paths (0.372 ns less).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A power limit of 1.1's 86.0 mW would not hold the power recovery:
       with the bench counting cycles, 1.1.1's 66.51 mW at 8.51 ns becomes
       69.55 mW at 8.138 ns, so a build that left about 40% of 1.1's gated
       banks in their multiplexer form would still pass.
     - medium
     - The limit is 73.0 mW, 69.55 mW with 5% for the synthesis at the
       shorter period, derived in the specification and a goal on the
       workload's power.
     - sign-off's power goal on 1.2's final databases, 69.70 mW on A and
       69.71 mW on B, passed in the release runs (release-16a,
       release-16b), with the breakdown by group and unit beside 1.1.1's
       (power-4, runs/speed_grade.rst)
   * - S2
     - Budgets written with the stated times rounded (3.40 ns for 40% and
       4.68 ns for 55% of 8.51 ns) would fail 1.1.1's percentage budgets at
       8.51 ns by 4 ps and 0.5 ps, so 1.2's layout would not serve the
       117.5 MHz grade as stated.
     - low
     - Every external delay is the larger of the stated time and the stated
       share of 8.51 ns: 3.404, 4.26 and 3.83 ns, and in revision B 4.43 and
       4.681 ns.
     - sign-off's sdc and port checks at 8.138 ns pass on both revisions
       in the release runs (release-16a, release-16b), and every timing
       check passes on A's final database at 8.51 ns (grade-117, ``make
       timing-117``)
   * - S3
     - A ring entry of ``ring_*`` also matches ring_rst_n and ring_clk, so
       the ring reset's budget would be 40% of its delay's clock, against
       the rule of fixed times.
     - low
     - The entry names ring_in_* and ring_out_*.
     - sign-off's sdc check on both revisions of 1.2 in the release runs
       (release-16a, release-16b)
   * - S4
     - On 1.1.1's layout at 8.138 ns the accumulator's forwarding keeps
       +0.052 ns: the stage-3 address, four address compares, the
       forwarding select and the 32-bit add into the write buffer, 39 to 46
       stages, most of them at drive 1 (run before-1, the only family under
       +0.15 ns). A new placement at the shorter period has no margin on it.
     - medium
     - The compares are made a cycle earlier, in stage 2, against the
       entries as the buffer and history will hold them, and the match
       flags are registered. Latency and function are unchanged.
     - the RTL's four assertions that each flag equals its stage-3 compare,
       proved with the accumulator's induction proof (formal-12); sets unit
       bench and the top-level bench (bench-12); slack at 8.138 ns in the
       release runs, +0.395 ns, with no accumulator compare among the
       worst paths
