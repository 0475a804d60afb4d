Floorplan, power grid, clocking and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is laid out from its data flow, which runs west to east. The DFE
stream and the pass-through bus enter on the west edge, the pass-through bus
and the demodulator stream leave on the east edge, and the grants, the strobe,
the register ring, the clocks and the resets enter on the north edge between
the capture strip and the repetition buffers. The four capture buffers form a
strip along the north edge (channel 0) and a strip along the south edge
(channel 1), and the two repetition buffers are stacked in the north-east
corner. The pass-through band runs from the west edge to the east edge about
60 um below mid-height, and no macro stands in it or between any pin and the
logic behind it, because the global router counts every layer over an SRAM as
full and draws a net whose pins lie on two sides of a macro around it.
The flow scripts find every macro, register and port by master name,
instance path or connectivity, so the floorplan follows the RTL without
lists of instances.

Outline
^^^^^^^

The core is sized from the synthesized area at a starting utilization of 48%,
with an aspect ratio of 3:2 and the long side east-west. The area counts the
standard cells without the buffers that synthesis inserts (the flow removes
them at the floorplan) and the six macros. The height is rounded up to whole
rows of 3.78 um and the width to whole sites of 0.48 um. The core sits 24.96
um (52 sites) inside the die at the sides and 25.20 um (60 tracks of Metal3)
at the top and bottom, which leaves room for the supply ring.

The core is never narrower than the macros need. Two capture buffers of
685.49 um with their 40 um channel, a 24.5 um channel and a repetition buffer
of 784.48 um give a minimum width of 2,220 um and, at 3:2, a minimum core of
2,220 x 1,480 um. The outline was fixed at RTL freeze at the size below, and
the specification's limits hold the die area to it. Release 1.0's flow
derived it from its own synthesis (2,521.92 x 1,682.10 um of core).

The chip's floorplan holds the block's footprint, so release 1.1 keeps
release 1.0's core and die, and the flow sets them directly. The bank gates
remove most hold multiplexers, so 1.1's synthesized area fills that core to
46.2% at the start (review P3). Nothing is added to reach 48%.

================================  =======================  =======================
Quantity                          synth-3 (frozen RTL)     release 1.1
================================  =======================  =======================
standard cells without buffers    1,130,736 um2            1,058,312 um2
macros (four 2P, two 1P)          902,805 um2              902,805 um2
core                              2,520.96 x 1,682.10 um   2,521.92 x 1,682.10 um
die                               2,570.88 x 1,732.50 um   2,571.84 x 1,732.50 um
starting utilization              48.0%                    46.2%
================================  =======================  =======================

Macros
^^^^^^

Every SRAM has all its signal pins on one long edge, on Metal2. Each macro is
turned so that this edge faces the logic, and a row of its interface
registers is placed along it.

======================  ==================  ===========  ==================================
Macro                   Instance            Orientation  Place (core coordinates)
======================  ==================  ===========  ==================================
C0a0, C0a1 (channel 0)  g_capture[0], [1]   R0           north edge, x 0 and 725.76
C1a0, C1a1 (channel 1)  g_capture[2], [3]   MX           south edge, x 0 and 725.76
R0 (channel 0)          g_accumulator[0]    R0           north-east corner, flush with both edges
R1 (channel 1)          g_accumulator[1]    R0           east edge, 111 um below R0
======================  ==================  ===========  ==================================

R0 and R1 both face south. Accumulator slice 0 sits in the channel between
them, at R0's pin edge, and slice 1 under R1, north of the band. Every macro
has a hard halo of 10 um, narrowed to 5 um on its pin edge and clipped at the
core edge, and the channel between the two macros of a strip carries a soft
blockage. All macro positions lie on the manufacturing grid of 5 nm, and the
macros are fixed before the power grid is built. The east end of the south
edge holds no macro and no pin, so revision B can move the demodulator stream
there.

Placement guides
^^^^^^^^^^^^^^^^

Global placement is timing-driven and places the units freely. The channel
front ends settle beside their capture strips at the west, the FFT between
the strips, the combiner and accumulators beside the repetition buffers, and
ctrl and the ring node under the north pins. After global placement three
groups of registers are moved to their places, and detailed placement then
legalizes them:

* every register that takes a macro's read data, or drives a macro input
  directly or through one gate, is placed at that macro pin, two rows outside
  the pin edge,
* each pass-through stage 1 register and its input buffer are placed at the
  west edge beside their pt_in pin,
* each pass-through stage 2 register and its output buffer are placed at the
  east edge beside their pt_out pin.

Each pass-through bit then runs straight along its own row of the band, on
Metal3 and Metal5, and every other signal crosses the band on Metal2 and
Metal4.

Pins
^^^^

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
west and east edges, each centred on a routing track. The tracks of Metal1 to
Metal5 run at 0.48 um across and 0.42 um up, the grid of the standard cells.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Span
     - Pitch (um)
   * - pt_in
     - west
     - 129
     - 240 um centred on the band
     - 1.9
   * - DFE stream
     - west
     - 65
     - 150 to 280 um above the band's centre
     - 2.0
   * - pt_out
     - east
     - 129
     - 240 um centred on the band
     - 1.9
   * - demodulator stream (revision A)
     - east
     - 67
     - 60 to 340 um above the core's south edge
     - 4.2
   * - core_clk, core_rst_n
     - north
     - 2
     - from the first free point
     - 9.6
   * - grants and strobe
     - north
     - 35
     - 24 to 164 um east of that point
     - 4.1
   * - ring_clk, ring_rst_n and the ring
     - north
     - 20
     - 190 to 270 um east of that point
     - 4.2
   * - test
     - south
     - 26
     - 130 um from the first free point
     - 5.2

The first free point of the north and south edges lies 20 um east of the
capture strips (core x about 1,431). core_clk takes it, since it is the free
point nearest the die centre. The north pins end about 25 um west of R0's
halo. The south edge from core x 2,100 to 2,500 is kept free of pins for
revision B's 67 demodulator pins, at a pitch of about 6 um. Revision A's
demodulator pins stand low on the east edge, so that the port registers in
the south-east corner are within about 300 um of both sites.

Power grid
^^^^^^^^^^

The supplies are VDD and VSS. The standard cells take them from Metal1
follow-pin rails of 0.44 um. TopMetal1 straps of 6 um run north-south at a
pitch of 75.6 um for each net and are also the block's supply pins. A ring of
5 um on Metal5 and TopMetal1 runs around the core. Each SRAM has its own grid
of 2 um Metal5 stripes at a pitch of 20 um, which cross its upright Metal4
supply pins (VDD!, VDDARRAY! and VSS!) and are joined to the TopMetal1
straps above. Nothing is drawn on TopMetal2, which is reserved for the chip.

The rails are fed at every crossing with a TopMetal1 strap of their net,
through a stack of Via1 to Via4 and TopVia1. With the kit's resistances of
20 ohm a cut for Via1 to Via4 and 4 ohm for TopVia1, a crossing of 6 um holds
14 cuts in each via layer and 7 in TopVia1, so the stack has about 6.3 ohm.

The static drop is bounded with a conservative load. The placed design is
estimated at 110 mW at the typical corner with 15% switching activity, before
the clock tree. The bound assumes 150 mW from 1.2 V (125 mA), all of it drawn
by the standard cells over their placed area of 1.35 mm2, which gives
9.3e-8 A/um2.
A VDD rail serves two rows (7.56 um), so it carries i = 7.0e-7 A per um of
its length, and it has r = 0.135 / 0.44 = 0.31 ohm/um. With feeds at a pitch
P = 75.6 um, the drop at the middle between two feeds is

.. math::

   \Delta V_{rail} = \frac{i \, r \, P^2}{8} + i \, P \, R_{stack} = 0.15 + 0.33 = 0.5 \, mV

If the chip feeds the TopMetal1 straps only at the ring, a strap of width w
and length L = 1,682 um carries the current of a 75.6 um wide strip, I = 11.7
mA, and drops I R / 8 with R = 0.021 L / w. At w = 6 um that is 8.6 mV. The
total of about 9 mV is 0.8% of the supply on each net, under the
specification's 3%. Current density is far from the kit's limits: a strap
carries at most 6 mA from each end against 90 mA for 6 um of TopMetal1, and a
rail 26 uA against 0.44 mA. The pitch and width are therefore set by the
routing, not by the drop. The straps take no signal track below TopMetal1,
and a pitch of 75.6 um keeps every cell within 38 um of a feed.

The bound above is a hand estimate of the grid alone. The flow's own static
analysis of the routed layout gives 15.7 mV (1.3%) on VDD in run route-1,
also under the specification's 3%. The difference between the two has not
been analysed.

Metal5 carries supply only in the ring and over the SRAMs. Stripes of Metal5
over the standard cells stop the grid generator from stacking vias from the
rails to TopMetal1 within about 7 um of each stripe, and the rails do not
need them. Metal5 is therefore free over the whole standard-cell area for the
pass-through band (129 horizontal tracks, about 55 um of Metal5 at 0.42 um)
and for the routes that cross the band.

Signals
^^^^^^^

Signals are routed on Metal1 to Metal5. The global router keeps back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, because crowding Metal2
slows detailed routing.

On route-2 and route-3 the extracted wire capacitance on Metal2 to Metal4
is 0.81 to 0.89 times the platform's per-layer values, and on Metal5 1.85 to
2.16 times, because the platform gives Metal5 half of Metal3's capacitance
per um while the extraction rules give both about the same (Extracted
against estimated wire capacitance). With sign-off's factor of 1.12 on the
slow corner's capacitance, the repair after global routing
(flow/global_route.tcl) counts Metal5 at 2.4 times the platform's value for
slew, capacitance and setup, and the other layers at the platform's values. Hold is repaired afterwards with the platform's
values on every layer.

Clocking
^^^^^^^^

core_clk enters at its north pin and is distributed by one tree, built with
clusters of at most 8 sinks (the kit's fanout limit of 8) and buffers at most
100 um apart. Each clock gate of a channel, the FFT, the combiner and the
register file drives a subtree of its own. ring_clk has a small tree in the
north-east.

The tree builder puts the six SRAMs on a macro tree and delays it with a
chain of buffers until the macros' clock matches the registers'. The SRAMs
must instead be clocked ahead of their interface registers, because their
address and data inputs need 0.9 to 1.1 ns of hold at the slow corner against
about 0.4 ns of clock to output, and their read data leaves under 1 ns for the
path into the output register. After the tree is built, each macro clock pin
is therefore moved up the tree past every buffer that drives nothing else,
and the buffers left without loads are removed. This clocks the macros about 1.2
ns ahead of the registers. On the placed design it took the read path of the
first capture buffer from -0.36 ns to +1.17 ns of slack, and left 1.56 ns of
hold slack at its inputs at the slow corner without delay cells.

The constraints are read again once the tree is built, so that every port
delay counts from the registers' mean clock arrival, and setup and hold are
then repaired at the slow and the fast corner with a hold margin of 0.15 ns,
because a margin of 0.05 ns still left misses of up to 0.07 ns on the
extracted route-3.

Constraints
^^^^^^^^^^^

The constraints are written for each mode (func and scan) and are arranged by
clock and by interface. Every port has a driver of sg13g2_buf_4 and a load of
20 fF. Cells and nets are derated by 5% early and late. Setup uncertainty is
0.26 ns and hold uncertainty 0.05 ns. Each port delay counts from the mean
clock arrival at the registers, except the resets' input delay, which is 0
against the ideal core_clk.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (core clock: the 117.5 MHz share, kept in ns)
     - func maximum
     - scan maximum
   * - dfe_tvalid, dfe_tdata
     - core_clk
     - 40% of 8.51 ns
     - 3.404 ns
     - 16 ns
   * - pt_in, pt_out
     - core_clk
     - 50% of 8.51 ns, stated 4.26 ns
     - 4.26 ns
     - 16 ns
   * - grant_valid, grant_data, sf_strobe, grant_ready
     - core_clk
     - 45% of 8.51 ns
     - 3.83 ns
     - 16 ns
   * - demod_tvalid, demod_tlast, demod_tdata, demod_tready
     - core_clk
     - 40% of 8.51 ns
     - 3.404 ns
     - 16 ns
   * - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - ring_clk
     - 40%
     - 16 ns
     - 16 ns
   * - scan_in and scan_out 0 to 10
     - core_clk
     - 40% of 8.51 ns
     - 3.404 ns
     - 16 ns
   * - scan_in[11], scan_out[11]
     - ring_clk
     - 40%
     - 16 ns
     - 16 ns
   * - test_mode, scan_en
     - core_clk
     - 40% of 8.51 ns, held by case analysis
     - 3.404 ns
     - 16 ns
   * - core_rst_n, ring_rst_n
     - core_clk, ideal
     - none, bounded (below)
     - 0 ns
     - 0 ns

Every minimum delay is 0. In func core_clk has a period of 8.138 ns and
ring_clk 40 ns, and test_mode and scan_en are held at 0. In scan both clocks
run at 40 ns and test_mode and scan_en are held at 1.

The exceptions are few, and each has its reason beside it in the
constraints:

* the resets are asserted asynchronously and must reach every register
  within one core period (set_max_delay of 8.138 ns with
  -ignore_clock_latency), and have no hold check because their release is
  synchronized in each domain,
* the crossings between core_clk and ring_clk (the request and acknowledge
  toggles, the held address and data that they qualify, and the
  synchronized core reset) are bounded the same way in both directions and
  have no hold check.

Between core_clk and ring_clk as a whole there is no clock group and no
setup false path. Every path between them keeps the maximum delay of 8.138 ns,
and only its hold check is removed (set_false_path -hold in each direction).
The implementation flow reads the functional constraints with test_mode held
at 0 and scan_en left free with no setup check from it, so that the shift
paths get hold repair at the functional period. Sign-off holds both by case
analysis in each mode.

Scan
^^^^

The flow replaces every flip-flop with the kit's mux-D scan flip-flop of the
same drive before the power grid is built, and stitches the chains after
global placement. Each chain is ordered along serpentine bands of 60 um
across the core. A flip-flop whose output feeds only the D input of one
flip-flop of its own clock (a synchronizer's first stage, or any shift
stage) is followed by that flip-flop in its chain, so a synchronizer's first
stage never ends a chain and its output gains no other load.

==========  ==============  =======================================
Chains      Clock           Flip-flops (place-3)
==========  ==============  =======================================
0 to 10     core_clk        907 or 908 each, 9,982 in all
11          ring_clk        194
==========  ==============  =======================================

Checks
^^^^^^

The floorplan check holds a placed or routed database to this section: the
outline's aspect and starting utilization, the macros' places, grid,
orientation and halos, the channel of about 110 um (within 15%) between R0
and R1, every port's edge and layer, the chains (count, clock, length,
balance and last stage) and the routing layers.

Three kinds of area must be free of every macro and hard placement blockage,
and each is found from the database itself:

* the straight path from each signal pin across its edge to 100 um inside
  the core, which must also meet standard-cell rows,
* the pass-through band, which spans the pt_in and pt_out pins with a margin
  of 10 um and runs from the west to the east core edge,
* revision B's window on the south edge, from core x 2,100 to 2,500 um and to
  the same depth, which must also hold no pin.

The chains are traced back from each scan_out port through the buffers, delay
cells and inverters that timing repair inserts, and the parity of each chain
is reported. Planted faults (a repetition buffer moved into the band, the test
pins moved into revision B's window, one scan input disconnected, the rows at
the west edge removed) each make the check fail, and their runs are recorded
in the run record of the floorplan check.
