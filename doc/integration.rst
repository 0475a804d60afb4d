Eleuthera-NBFE chip integration
===============================

``nbfe`` is delivered as one hard block in IHP SG13G2 with a die of
2,571.84 x 1,732.50 um. Two revisions ship. Revision A is the block as
planned. Revision B is an ECO on revision A's final routed database, with the
same RTL, the same clock tree and the same pins except the 67 pins of the
demodulator stream, which move from the east edge to the south edge. Both
revisions have the ports, registers and behaviour of the interface document,
and everything below holds for both unless a table gives a value for each.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are the
TopMetal1 straps of its grid: straps of 6 um run north-south over the whole
core, at a pitch of 75.6 um for each net, with VDD and VSS alternating 37.8 um
apart. A ring of 5 um on Metal5 and TopMetal1 runs around the core. The
chip feeds the straps from its own TopMetal2 grid through TopVia2. The
block's static drop is held to the specification's 3% on each rail with the
straps as sources, so the drop of the chip's grid down to the straps comes
on top of it.

Nothing is drawn on TopMetal2 in either revision. The chip may route over the
whole block on TopMetal2 and must keep the kit's TM2.bR spacing there itself.
The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline, so no
chip wiring can enter the block below TopMetal2.

Pins
----

Signal pins are 0.20 um wide. Pins on the north and south edges are on
Metal2 and reach 1 um into the block. Pins on the west and east edges are on
Metal3, 1 um deep. Each pin is centred on a routing track of 0.48 um across
and 0.42 um up. The LEF gives every pin's place. The table gives the edge and
the span of each group, with core coordinates counted from the core's
south-west corner, which lies 24.96 um inside the die at the sides and 25.20
um at the top and bottom.

==============================================  =====  ======  ===================================================
Ports                                           Pins   Edge    Place
==============================================  =====  ======  ===================================================
pt_in                                           129    west    240 um centred on the pass-through band, about
                                                               60 um below mid-height
dfe_tvalid, dfe_tdata                           65     west    150 to 280 um above the band's centre
pt_out                                          129    east    the same heights as pt_in
demod_tdata, demod_tlast, demod_tready,         67     east    revision A: 60 to 340 um above the core's south
demod_tvalid                                                   edge, pitch about 4.2 um
demod_tdata, demod_tlast, demod_tready,         67     south   revision B: core x 2,100 to 2,500 um, pitch about
demod_tvalid                                                   6.1 um
core_clk, core_rst_n                            2      north   from the first free point east of the capture
                                                               buffers (core x about 1,431 um)
grant_data, grant_valid, grant_ready,           35     north   24 to 164 um east of that point
sf_strobe
ring_clk, ring_rst_n, ring_in_valid,            20     north   190 to 270 um east of that point, west of the
ring_in_data, ring_out_valid, ring_out_data                    repetition buffers
test_mode, scan_en, scan_in, scan_out           26     south   130 um from the first free point east of the
                                                               capture buffers
==============================================  =====  ======  ===================================================

Buses run in bit order. On the east edge in revision A the demodulator pins
run from demod_tdata[0] at the south end through demod_tdata[63],
demod_tlast and demod_tready to demod_tvalid at the north end. Revision B
keeps that order around the south-east corner, so on the south edge it runs
from demod_tvalid at the west end of the window through demod_tready,
demod_tlast and demod_tdata[63] to demod_tdata[0] at the east end. pt_in and
pt_out stand at the same heights bit for bit, so the bus can pass straight
across the block.

Clocks and resets
-----------------

=========  ======================  ==============================================================
Clock      Period                  Pin
=========  ======================  ==============================================================
core_clk   8.138 ns (122.88 MHz)   north edge, the first pin east of the capture buffers
ring_clk   40 ns (25 MHz)          north edge, the first pin of the ring group
=========  ======================  ==============================================================

Each clock drives its own tree from its pin, and no clock leaves the block.
In the scan mode both clocks run at 40 ns. The timing models count every arc
from the clock pin, with the block's insertion delay inside, so the chip
balances its clock tree against the arcs of the models and not against the
pins. The two clocks are asynchronous to each other, and the block crosses
between them only through its own synchronizers.

===========  =================  ==================================================
Reset        Minimum length     Domain
===========  =================  ==================================================
core_rst_n   300 ns             core_clk, registers, datapath and demodulator stream
ring_rst_n   320 ns             ring_clk, ring node
===========  =================  ==================================================

Both resets are active low. They are asserted asynchronously and released
through a two-stage synchronizer in their own domain, so the chip may release
them at any time. Both clocks must run while either reset is asserted. The
minimum lengths let each domain see the other's reset and block the register
handshake before it is cleared. Inside the block each reset reaches every
register within one core_clk period (8.138 ns) of its pin. With test_mode high the
synchronizers are bypassed and the resets drive the registers directly, so
they must be held inactive during scan shift.

Pass-through bus
----------------

pt_out equals pt_in delayed by exactly two core_clk cycles. The two register
stages have no reset and pass data during and after either reset. Each bit's
first stage stands beside its pt_in pin and its second stage beside its
pt_out pin.

Port budgets
------------

Every data input except demod_tready goes straight to a register, and every
data output comes straight from one. demod_tready drives the load enables of
the demodulator stream's output slice. A budget is the time of a port path
that belongs to the chip outside the block. It counts from the mean clock
arrival at the block's registers, as an input or output delay. The
core-clock budgets keep their 117.5 MHz times at the 122.88 MHz grade
(Eleuthera-NBFE specification, Speed grade 122.88 MHz): each is the larger
of the stated time and its share of 8.51 ns, the share given beside it. The
block is timed with a driver of sg13g2_buf_4 and a load of 20 fF at every
port, 5% derate and a setup uncertainty of 0.26 ns. Every minimum delay is 0.

=================================================  =========  ================  ================  ==========
Ports                                              Clock      func, A           func, B           scan
=================================================  =========  ================  ================  ==========
dfe_tvalid, dfe_tdata                              core_clk   3.404 ns (40%)    3.404 ns (40%)    40%, 16 ns
pt_in, pt_out                                      core_clk   4.26 ns (50%)     4.26 ns (50%)     40%, 16 ns
grant_valid, grant_data                            core_clk   3.83 ns (45%)     4.681 ns (55%)    40%, 16 ns
sf_strobe, grant_ready                             core_clk   3.83 ns (45%)     3.83 ns (45%)     40%, 16 ns
demod_tvalid, demod_tlast, demod_tdata             core_clk   3.404 ns (40%)    4.43 ns (52%)     40%, 16 ns
demod_tready                                       core_clk   3.404 ns (40%)    3.404 ns (40%)    40%, 16 ns
ring_in_valid, ring_in_data, ring_out_valid,       ring_clk   40%, 16 ns        40%, 16 ns        40%, 16 ns
ring_out_data
scan_in and scan_out 0 to 10                       core_clk   3.404 ns (40%)    3.404 ns (40%)    40%, 16 ns
scan_in[11], scan_out[11]                          ring_clk   40%, 16 ns        40%, 16 ns        40%, 16 ns
test_mode, scan_en                                 core_clk   held at 0         held at 0         held at 1
core_rst_n, ring_rst_n                             core_clk   one period        one period        one period
=================================================  =========  ================  ================  ==========

The resets have an input delay of 0 against the ideal core_clk and the
bound given under Clocks and resets. grant_data[23] is a reserved bit that
the block never reads.

Scan
----

The block has mux-D scan on every flip-flop in twelve chains. Each chain
runs from scan_in[n] to scan_out[n].

=========  ==========  ==================================
Chains     Clock       Flip-flops (route-8)
=========  ==========  ==================================
0 to 10    core_clk    905 to 909, 9,978 in all
11         ring_clk    195
=========  ==========  ==================================

To shift, the chip holds test_mode and scan_en high, holds both resets
inactive, and clocks core_clk and ring_clk from separate tester channels at
up to 25 MHz. Chain 11 shifts on ring_clk and the others on core_clk. With
test_mode and scan_en high every clock gate is open and the reset
synchronizers are bypassed. In operation test_mode and scan_en must be held
low. Only the shift mode is constrained and signed off, and no test patterns
are delivered with the block.

Differences between the revisions
---------------------------------

Revision B (the requirements, change order B) differs from revision A in
these points only:

* the 67 demodulator pins stand on the south edge in the window above,
  on Metal2 like the other south pins,
* the output budget of demod_tvalid, demod_tlast and demod_tdata is
  4.43 ns (52% of 8.51 ns) and the input budget of grant_valid and
  grant_data is 4.681 ns (55% of 8.51 ns),
* each demodulator pin has a buffer of its own beside it, and the nets
  from the port registers to the new pins are routed again, with at most
  1,000 standard cells added or moved in all.

The RTL, the registers, the clock tree, the outline, the supply grid and
every other pin are those of revision A. B's sign-off compares its ports,
logic, clock tree, outline and other pins with A's final database.

Fill and density
----------------

The block is delivered without metal, Activ or GatPoly fill, and the
sign-off DRC leaves density out. The kit's density rules, run on each
revision's final GDS of release 1.2 (runs/layout_probes.rst, runs
density-16a and density-16b), give these figures for revision A:

==========  =======  ============  ======================================
Layer       Density  Kit's limits  Rules that fail without fill
==========  =======  ============  ======================================
Activ       30.34%   35% to 55%    AFil.g (global minimum), AFil.g2 in
                                   the south-east window of 800 um
GatPoly     18.60%   at least 15%  none
Metal1      25.73%   35% to 60%    M1.j, M1Fil.h in 3 windows of 800 um
Metal2      13.37%   35% to 60%    M2.j, M2Fil.h in 24 windows
Metal3      16.75%   35% to 60%    M3.j, M3Fil.h in 23 windows
Metal4      13.24%   35% to 60%    M4.j, M4Fil.h in 23 windows
Metal5      12.31%   35% to 60%    M5.j, M5Fil.h in 24 windows
TopMetal1   16.27%   25% to 70%    TM1.c
TopMetal2   0%       25% to 70%    TM2.c (left free for the chip)
==========  =======  ============  ======================================

Revision B's figures differ by at most 0.07 points. The south-east window
(x from 1,771.84 um to the east edge, y up to 800 um) holds 24.54% Activ
in A and 24.59% in B against a minimum of 25%. The window met its minimum
in release 1.0, whose Activ was 31.03% over the block before the hold
multiplexers were removed. No maximum-density rule fails, so the chip's
fill over the block can bring every layer to its minimum. Fill and the
density check belong to chip integration, with the chip's own TopMetal2
wiring counted on that layer.

Antenna at the grant_data[15] input
-----------------------------------

A stricter reading of the kit's antenna deck than sign-off's (runs
antenna-16a and antenna-16b, runs/layout_probes.rst) finds one net in
release 1.2's layouts of both revisions with a cumulative ratio of 201.49
against the kit's 200: the input port grant_data[15], whose pin on Metal2
at the north edge runs about 104 um on Metal2 to its only load, a hold
delay cell, with no diffusion on the net inside the block. Sign-off's
antenna check passes it. The chip's wiring protects the net if the port's
driver joins it through Metal2 and the layers below; joined only through a
higher metal, the net keeps the ratio of 201.49 while Metal2 is etched.

Views
-----

Each revision has its own set of views, built from the databases that its
sign-off configuration names: revision A from the final database after the
timing ECO (in release 1.2.1, flow-21's, whose recorded figures equal
those of flow-19's database after eco-20's ECO) and revision B from its own
ECO on that database (eco-b-21). The views are
built, never committed. Each GDS passes the TopMetal2 check
(scripts/check_topmetal2.py) before it is copied.

================================  ==============================================================
File                              Contents
================================  ==============================================================
nbfe.gds                          layout, a copy of the signed-off GDS
nbfe.lef                          abstract with the outline, every signal and supply pin and
                                  obstructions on Metal1 to TopMetal1
nbfe.v                            final netlist, without fill, tap and antenna cells
nbfe_func.sdc, nbfe_scan.sdc      constraints of each mode as sign-off reads them, with the
                                  built clock tree
nbfe_slow.lib, nbfe_typ.lib,      functional timing model at slow_1p08V_125C, typ_1p20V_25C
nbfe_fast.lib                     and fast_1p32V_m40C
nbfe_slow.spef, nbfe_typ.spef,    extracted parasitics of each corner
nbfe_fast.spef
sources/                          the hash and path of the database each view was written from
================================  ==============================================================

================================  ==============================================================
Target                            What it builds
================================  ==============================================================
``make views``                    both revisions' views in build/views/a and build/views/b,
                                  after the flow and the ECO, then the view check
``make views-a``, ``views-b``     one revision's views from its existing database
``make check-views``              the view check of both revisions
``make check-views-self-test``    the view check on damaged copies of revision A's views
================================  ==============================================================

Each corner's model and SPEF are written by an OpenROAD run of its own,
because with several corners loaded the fast model gets the slow corner's
clock-to-output. The slow corner's run also writes the netlist and the LEF,
and each mode's constraints come from a run of their own. The models are
written from the functional constraints without the boundary driving cell,
because the model would otherwise count the driver's delay into every arc.
The platform's extraction rules are nominal, so each corner's SPEF scales
the extracted capacitance by 1.12 (slow), 1.0 (typical) or 0.88 (fast), as
sign-off's own parasitics do. The models list VDD and VSS as plain inputs
with no arcs.

The view check (scripts/check_views.py) fails unless all of these hold:

* every view is present and comes from the database and GDS whose hashes
  the revision's sign-off run recorded,
* every port of the netlist is in the LEF with its direction, on the edge
  and layer of the pin table, and VDD and VSS are north-south TopMetal1
  straps, with nothing on TopMetal2,
* every model has every port with its direction, a setup and a hold arc
  for each constrained input and a clock arc for each constrained output,
  and the voltage and temperature of its corner,
* every output's clock-to-output and the SPEF's total capacitance fall from
  the slow to the typical to the fast corner,
* each mode's constraints hold test_mode and scan_en at the mode's value.

It reads each revision's sign-off report, so ``make views`` follows ``make
signoff``. It prints the sign-off verdict of the database but does not
require a pass. Its runs on both signed-off revisions, and its failures on
damaged views, are recorded in runs/views.rst.
