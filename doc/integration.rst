.. ============================================================================
.. integration.rst -- engine placement, views and timing for the chip
.. ============================================================================

==========================================
Conegliano-DPI Engine Integration Notes
==========================================

1 Design
========

The engine (``cdpi_top``) is a hardened block of 1,050 by 175 um. It holds
the dispatcher, the context store, the record merge, the register block and
four hardened slices (``cdpi_slice``) in a row along its south edge. It is
placed as a strip between the packet buffer to the north and the crypto
cluster to the south. Payload enters on the west edge and match records
leave on the east edge. The chip carries two engines, one for each
direction, and both are built from the same views. The ports, registers
and resets are defined in the interface description (Conegliano-DPI Engine
Interface), cited below by section.

The figures in these notes were read from the layouts built at commit
336d551 and from the hand-off views of that build. The figures of the
abstracts and the timing models in sections 3, 7.2 and 8 were read from
the layouts built at commit 7bcdb9c and the views that the scripts of
commit 461f392 wrote from them (run R14), and the slacks of section 2 from
the layouts and views of run R23, built at commit a352ed5. Figures on paths through an SRAM
rest on the memories' typical-only timing views, which the constraints
derate by 10%, and are estimates.

2 Hand-off views
================

``make handoff`` builds the views of each level into
``build/handoff/top-base/`` and ``build/handoff/slice-base/``, each file
named after its cell. The target fails when a view is missing, empty or
unreadable, when a view's ports differ from those of the netlist, or when
a supply pin of an abstract holds a via or a shape off its layer (M9 at the
top, M6 at the slice). Each folder also holds ``MANIFEST``, which lists the
SHA-256 digest and size of every view and the commit that it was built
from.

The views of the engine are listed in the following table.

=================  ===========================  ==================================================
View               File                         Contents
=================  ===========================  ==================================================
Layout             ``cdpi_top.gds``             the engine with the four slices' layout merged in.
                                                The SRAMs are empty cells, to be replaced by the
                                                memory layouts.
Abstract           ``cdpi_top.lef``             outline, signal pins, VDD and VSS pins with the
                                                M9 straps alone (section 8), and blockages of M1
                                                to M9 over the whole outline
Timing models      ``cdpi_top_SS.lib``,         one cell with port checks, arcs and clock tree
                   ``_TT.lib``, ``_FF.lib``     paths. Each corner is written in a session of its
                                                own, with the slice models of that corner.
Netlist            ``cdpi_top.v``               the routed netlist with scan, fill and tap cells,
                                                the slices as instances of ``cdpi_slice``
Parasitics         ``cdpi_top_SS.spef``,        the top's own nets, extracted from the routed
                   ``_TT.spef``, ``_FF.spef``   layout
Constraints        ``cdpi_top_func_SS.sdc``,    the engine's constraints of each mode and corner,
                   ``_func_TT.sdc``,            written from the routed design
                   ``_func_FF.sdc``,
                   ``cdpi_top_shift_SS.sdc``,
                   ``_shift_TT.sdc``,
                   ``_shift_FF.sdc``
=================  ===========================  ==================================================

The slice folder holds the same views of ``cdpi_slice``. Flat timing of
the chip reads both netlists, the top's parasitics, and the slice's
parasitics once for each of ``u_slice0`` to ``u_slice3``. The timing models
are written from the constraints without port driving cells, because a
driver on the clock port would add its delay to every arc. Their use in
the chip's timing is described in section 7.2.

The port budgets count from the register nearest the mean clock arrival
(section 7.1), and the project's constraints pick that register at each
corner. A written constraints file names its clock pin, so the file can be
read without the project's scripts, but it holds at its own corner only.
Each file is therefore written in a session of its corner, with the
Liberty, slice models and parasitics of that corner. The target reads each
file back at its corner and fails unless it gives the worst setup and hold
slack of the project's own constraints there to 0.01 ps, for the whole
engine and for its input and output paths alone.

The worst slacks of the engine with the written files are listed in the
following table, on the base layouts of run R23, where the target found
them equal to those of the project's own constraints. The slice's six
files give its own figures in the same way.

=========================  ===========  ===========
File                       Setup (ps)   Hold (ps)
=========================  ===========  ===========
``cdpi_top_func_SS.sdc``   23.51        42.57
``cdpi_top_func_TT.sdc``   151.61       28.21
``cdpi_top_func_FF.sdc``   210.97       15.85
``cdpi_top_shift_SS.sdc``  636.12       42.57
``cdpi_top_shift_TT.sdc``  730.65       28.21
``cdpi_top_shift_FF.sdc``  781.24       15.85
=========================  ===========  ===========

The B0 views are built the same way into ``build/handoff/top-b0/`` and
``build/handoff/slice-b0/`` (``make handoff HANDOFF_STEPPINGS="base b0"``),
and the target passed on both B0 levels of run R23 (15 views each, 516
ports at the top, 675 at the slice; base views rebuilt beside them with the
figures above). With the B0 slice views, the written files of the top give
-109.46 ps of setup and 42.57 ps of hold at SS in ``func``, the B0 slice's
setup miss (section 9); at TT and FF and in ``shift`` the top's figures
are those of the base in the table above. The B0 slice's own files give
-116.76 ps of setup and 40.22 ps of hold at SS in ``func``.

The corners are listed in the following table.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

3 Outline and layers
====================

The die is 1,050 by 175 um (6:1) with its origin at the south-west corner.
The abstract blocks every
metal layer over the whole outline, so no chip wiring crosses the engine.
The slices route signals on M2 to M6 and carry their own grid up to M6.
The slice's abstract gives its VDD and VSS pins as its 22 M6 straps of
each net, and the top joins each of them to its M7 straps through 75 vias.

The use of each layer at the top level is given in the following table.

=======  ==========================================================
Layer    Use
=======  ==========================================================
M1       cell rails
M2       signals, cell rails
M3       signals
M4       signals and clock, pins of the west and east edges
M5       signals and clock, pins of the north edge, supply straps
M6       signals and clock, supply straps, supply pins of the slices
M7       signals and clock, supply straps along the whole strip
M8       supply straps
M9       supply straps
=======  ==========================================================

4 Pins
======

Every signal pin is a 24 by 84 nm shape on the die edge. The pins of the
west and east edges are on M4 and those of the north edge on M5. The south
edge has no pins. The floorplan fixes the side and the range of each group.
The pin placer chooses each position inside its range, so a rebuilt layout
can move a pin within it, and the abstract of each build gives the
positions.

The pins are listed in the following table. The range is the one that the
floorplan allows, and the span is where the pins lie in the build named in
section 1. Both are given as y on the west and east edges and as x on the
north edge.

==========================================  =====  =====  ==============  ==============
Pins                                        Count  Side   Range (um)      Span (um)
==========================================  =====  =====  ==============  ==============
``clk``                                     1      west   0 to 175        129.6
``rst_n``                                   1      west   0 to 175        148.2
``scan_en``                                 1      west   0 to 175        120.9
``pl_ready[3:0]``                           4      west   0 to 175        147.3 to 147.6
``pl_valid``, ``pl_data``, ``pl_flow``,     276    west   0 to 175        147.6 to 174.2
``pl_sof``, ``pl_eof``, ``pl_new``,
``pl_bytes``
``rec_data``                                64     east   0 to 175        86.8 to 105.0
``rec_valid``                               1      east   0 to 175        110.1
``rec_ready``                               1      east   0 to 175        111.9
``reg_clk``, ``reg_rst_n``, ``reg_req``,    149    north  0 to 120        105.7 to 119.9
``reg_ack``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``reg_rdata``
``scan_in[8]``                              1      north  0 to 120        0.8
``scan_out[8]``                             1      north  0 to 120        105.6
``scan_in[7:0]``                            8      north  120 to 140      120.0 to 120.7
``scan_out[7:0]``                           8      north  120 to 140      139.3 to 140.0
==========================================  =====  =====  ==============  ==============

5 Clocks and resets
===================

5.1 Clocks
----------

The engine has two clocks with no phase relation. Every path between them
passes through the register block's synchronizers.
The clocks are listed in the following table. The insertion delay is the
timing models' clock tree path from the pin to the registers for a rising
edge at the smallest clock transition, from the earliest to the latest
register.

===========  ===========  ======  ===============  ===============  ===============
Clock        Frequency    Period  Insertion, SS    Insertion, TT    Insertion, FF
===========  ===========  ======  ===============  ===============  ===============
``clk``      1.1 GHz      909 ps  553 to 622 ps    425 to 484 ps    351 to 405 ps
``reg_clk``  200 MHz      5 ns    50 to 57 ps      38 to 44 ps      32 to 36 ps
===========  ===========  ======  ===============  ===============  ===============

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. The top's
own 7,409 registers on ``clk`` are reached between 601 and 628 ps at SS,
with a mean of 614 ps and 27 ps of skew. Its 360 port registers lie within
12 ps of that mean.

5.2 Resets
----------

Both resets are active low and synchronous to their own clock at the port.
One cycle low is enough, because each is registered at the port and
stretched inside. Every flop resets through its data input, so a clock
must run while its reset is low. Inside the engine ``rst_n`` runs from the
top's reset pipeline to the slices' registers without a register at the
slice boundary. Each slice is timed with it at 0.52 of a period after its
mean clock arrival, and the routed top delivers it at 0.511 of a period at
most (slice 1, run R22), which the project's clock report checks. What each
reset does alone is given in interface section 6.1.

The resets are listed in the following table.

=============  ===========  ===============================================
Reset          Clock        Effect
=============  ===========  ===============================================
``rst_n``      ``clk``      clears the core, drops records in flight and
                            clears the context store, with ``pl_ready`` low
                            until the clear ends (2,057 cycles after
                            release in the netlist's reset simulation)
``reg_rst_n``  ``reg_clk``  ends the register side's handshake
=============  ===========  ===============================================

6 Scan
======

The engine is full scan with nine chains. Mode ``shift`` holds ``scan_en``
at 1 and runs both clocks at 10 ns, with an external delay of 4.0 ns on
every port. Mode ``func`` holds ``scan_en`` at 0. The behaviour of the
clock gates, resets and SRAMs during shift is given in interface section
6.2.

Chains 0 to 7 run on ``clk``. Each enters slice 0 from its ``scan_in`` pin,
runs through the same chain of slices 0 to 3 in series and comes back west
through a band of the top's own flops to its ``scan_out`` pin. Chain 8
holds the 161 flops of the ``reg_clk`` domain alone, so no chain crosses a
clock domain. The scan flops have an inverted output only, so a chain
inverts when it passes an odd number of flops and inverters. An inverting
chain returns each bit complemented at ``scan_out`` after exactly its
length in shift cycles.

The chains are listed in the following table, as the scan shift check
traced and simulated them in the routed netlists.

=======  ===========  =================  ======  ========================  =============
Chain    Clock        Pins               Length  Flops                     Polarity
=======  ===========  =================  ======  ========================  =============
0        ``clk``      ``scan_in[0]``,    4,167   4 x 810 in the slices,    inverting
                      ``scan_out[0]``            927 in the top
4        ``clk``      ``scan_in[4]``,    4,166   4 x 810 in the slices,    non-inverting
                      ``scan_out[4]``            926 in the top
1 to 3,  ``clk``      ``scan_in[k]``,    4,170   4 x 811 in the slices,    non-inverting
5 to 7                ``scan_out[k]``            926 in the top
8        ``reg_clk``  ``scan_in[8]``,    161     161 in the top            inverting
                      ``scan_out[8]``
=======  ===========  =================  ======  ========================  =============

7 Port timing
=============

7.1 Budgets
-----------

Every input is captured in a register next to its pin and every output is
driven from one, except ``rec_ready``, which reaches the record output
registers through one gate. The external delays count from the mean clock
arrival at the engine's registers of that clock, which the port registers
are held close to (section 5.1). The chip's clock tree must therefore
balance the engine's ``clk`` pin against the registers outside it by the
engine's insertion delay (section 5.1). Every input is driven by a
``BUFx4_ASAP7_75t_R`` in the constraints, and the minimum external delay
is 0 on every port.

The budgets of the functional mode are listed in the following table. The
slack is that of the engine's own timing, with the slices by their timing
models, at SS for setup and at FF for hold (``flow/port_slack.tcl`` on the
layout of run R22).

=============================================  ===========  ============  ======  ==========  =========
Ports                                          Clock        Ext max (ps)  Load    Setup (ps)  Hold (ps)
=============================================  ===========  ============  ======  ==========  =========
``pl_valid``, ``pl_data``, ``pl_flow``,        ``clk``      360           --      97.9        46.7
``pl_sof``, ``pl_eof``, ``pl_new``,
``pl_bytes``
``pl_ready``                                   ``clk``      360           5 fF    140.0       67.6
``rec_ready``                                  ``clk``      450           --      22.4        21.2
``rec_valid``, ``rec_data``                    ``clk``      450           15 fF   164.4       35.3
``rst_n``                                      ``clk``      450           --      31.0        49.2
``scan_in[7:0]``                               ``clk``      450           --      74.0        36.8
``scan_out[7:0]``                              ``clk``      450           5 fF    117.2       49.1
``reg_rst_n``, ``reg_req``, ``reg_write``,     ``reg_clk``  2,250         --      2,555.8     20.2
``reg_addr``, ``reg_wdata``, ``scan_in[8]``
``reg_ack``, ``reg_rdata``, ``scan_out[8]``    ``reg_clk``  2,250         5 fF    2,459.6     48.0
=============================================  ===========  ============  ======  ==========  =========

In mode ``shift`` every port keeps the hold slack above and has more than
5.5 ns of setup slack at SS. ``scan_en`` is held static by case analysis in
each mode and has no budget.

7.2 Timing models
-----------------

The timing models give each input its setup and hold checks and each
output its clock-to-output arcs, all against the pin of the port's clock,
with the clock tree's insertion delay (section 5.1) as a path inside the
cell. The checks include the engine's 5% derates and the delay arcs do not,
so the chip's timing must apply its own 5% cell derate to the engine as to
its other cells.

The models were timed in a wrapper with ideal clocks at the engine's pins,
the budgets of section 7.1 counted from the clock arrival at the reference
register, and the chip's derate, and compared port by port with the
engine's own timing (run R14). The difference is listed in the following
table, as the model's slack less the engine's.

==============================================  ==============  ==============  ==============  ==============
Ports                                           Setup, SS (ps)  Hold, SS (ps)   Setup, FF (ps)  Hold, FF (ps)
==============================================  ==============  ==============  ==============  ==============
every input                                     -0.01 to 0.01   -0.01 to 0.01   -0.01 to 0.01   -0.01 to 0.01
``pl_ready``, ``rec_valid``, ``rec_data``,      -61.1 to -20.5  -60.8 to -20.3  -30.6 to -14.0  -30.4 to -13.7
``scan_out[7:0]``
``reg_ack``, ``reg_rdata``, ``scan_out[8]``     -3.2 to -3.0    -3.8 to -3.1    -5.7 to -1.7    -5.8 to -1.9
==============================================  ==============  ==============  ==============  ==============

The models are therefore conservative at every port. At the outputs they
lack the credit for the clock path that each output register shares with
the reference register, which the engine's own timing takes and which a
model cannot hold. Without the chip's derate the outputs would read up to
18.8 ps more slack at SS than the engine's own timing.

Paths between ``reg_clk`` and ``clk`` run only between registers of the
register block. The constraints bound each to one core period
(``set_max_delay 909 -ignore_clock_latency``) and remove its hold check,
and the engine's sign-off times them. At SS they have 642.0 ps of slack
from ``reg_clk`` to ``clk`` and 715.8 ps from ``clk`` to ``reg_clk``. A
timing model holds no path between two registers, so the model writer
leaves these exceptions out with a warning, and no arc of the models
depends on them. Every arc of ``reg_rst_n``, ``reg_req``, ``reg_write``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_in[8]`` and
``scan_out[8]`` is related to ``reg_clk`` alone, and the engine's slack at
each of these ports is the same with the exceptions as without them, at SS
and at FF. The chip needs no exception at the register port. Its budget
is that of section 7.1, an external delay of 2,250 ps counted from the mean
``reg_clk`` arrival, with a minimum of 0.

8 Supply
========

The engine has one supply, VDD, and its ground, VSS, at 0.70 V at TT. At
the sustained workload it draws 333 mW, 476 mA on each net, of which the
four slices draw 295 mW (run R12, a layout of the same synthesized netlist
as section 1 with the present grid). Its grid ends in M9 straps 2 um wide
that run north to south over the whole core, VSS at x = 2.08 + 8k um and
VDD at x = 6.08 + 8k um (k = 0 to 130). The chip joins the engine's supply
on these straps alone. They are the VDD and VSS pins of the abstract, 131
for each net, and the rest of the grid lies under its blockages.

The engine is fed from above by the chip's redistribution layer. The chip
must provide the east-to-west stripes listed in the following table, over
the whole width of the engine. They alternate every 25 um, so each net has
a stripe every 50 um. Each stripe must land on every M9 strap of its net
that it crosses, with vias over the whole crossing of 20 by 2 um, because
the engine's drop analysis feeds each crossing at points 2 um apart along
it.

======  ===========  =================================
Net     Width (um)   Stripe centres, y from the south
                     edge (um)
======  ===========  =================================
VDD     20           12.5, 62.5, 112.5, 162.5
VSS     20           37.5, 87.5, 137.5
======  ===========  =================================

The static drop of 3% of the supply from the bumps to the cells is shared
as listed in the following table. The shares of the top and the slices are
the engine's own sign-off limits. The feed's share is a requirement on the
chip.

=========================================  ======  =========  ================================
Part                                       Share   At 0.70 V  Engine's figure
=========================================  ======  =========  ================================
chip, bumps to the landings                1.0%    7.0 mV     requirement on the chip
top, landings to the cells and slice pins  1.5%    10.5 mV    0.771% VDD, 0.840% VSS (R12)
each slice, its pins to its cells          0.5%    3.5 mV     0.380% VDD, 0.365% VSS
total                                      3.0%    21 mV
=========================================  ======  =========  ================================

In the sign-off model's 0.401 ohm a square, a 20 um stripe that carries the
current of its 50 um band meets 7 mV with a bump of its net about every
150 um along it at the engine's mean current density of 2.6 uA/um2. Over
the slices, which draw 4.3 uA/um2, the same drop needs a bump about every
115 um. A stripe fed by bumps 280 um apart drops about 25 mV.

9 B0 stepping
=============

The B0 stepping adds the two functional changes of the specification
(section 13) to the base. Its pins, outline, clocks, scan ports and supply
are those of the base. At the ports it differs in two ways:

* A block end that reads the same row of a signature bank as the block end
  one byte before it shares that read (ECO 1), so payload with long padding
  runs is taken faster. Records are the same.
* Bit 0 of each slice's control register selects the drop mode (ECO 2),
  reset to 0. With the bit at 0 the stepping behaves as the base. With the
  bit at 1 a full candidate queue drops candidates instead of stalling the
  slice, and a segment that dropped ends with one record whose uninspected
  bit (63) is set.

Both changes are made inside the slice, and the top's own netlist and
layout are the same in both steppings: ``make top-b0`` refills and times
the routed base top with the B0 slices and stops if the top's netlist or
DEF differ from the base top's.

The B0 stepping is built on the current base, which carries the two RTL
changes of specification section 14, but it misses setup and is not signed
off. ECO 1 takes 129 cells and ECO 2 250, and the B0 slice is proved equal
to the B0 RTL. The B0 slice's sign-off reads -110.8 ps of setup at SS from
``rst_n`` into the candidate counter, and flat timing of the B0 levels
-109.7 ps on the slices' candidate counter and the candidate queue's owed
count (run R23). Hold, scan shift, the reset check and the reset's arrival
at the slices pass on B0.

The items that remain open stand in ``signoff/pending`` (section 10).

10 Open items
=============

The base stepping carries the two RTL changes of specification section 14.
Run R23 ran the whole sign-off of the base slice and of the top with its
repaired scan enable tree in the working build, and both give SIGNOFF
PASS. The project's checks pass on the base, with 23.5 ps of flat
setup slack at SS and 5.5 ps of flat hold slack at FF.
The open items stand in ``signoff/pending`` with their figures and causes:

* The B0 stepping misses setup (section 9). The ECO 2 derivation reuses
  base nets whose paths are longer than those of the B0 synthesis, and its
  250 cells are the most that an ECO may add.
* Sign-off's frozen check cannot judge the B0 top, whose own layout is the
  base top's byte for byte, and the goal on the top's changed cells takes
  its figures from that check. These are listed as tool items; the flow's
  own comparison of the two tops stands in.
* Release 1.0 is not tagged.
