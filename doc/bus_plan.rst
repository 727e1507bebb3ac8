Bus plan of iarb
================

With every wide interface on the north edge, the write data of iarb
crosses the block's depth twice. The 1,024 bits of channel beats run down
to the pool pairs in the macro row along the south edge, and the 512-bit
pool read-out runs back up to the packer under the flit pins, in the
tracks that the headers need on their way to the queue pairs at the east
end of the same row. This plan gives every bus wider than 64 bits its
width, route, stations, layers and repeaters, and the share of the period
that its worst station-to-station segment spends in wire and repeaters.
The specification's limit for that share is 60% of the 1,176 ps period,
706 ps.

The layout flow builds the plan from three of its tables. The Stations
table fixes the port, skid and flit registers under their pins, the
Repeaters column of the Buses table gives the repeater cell and spacing
that the repeater stage inserts, and the Layers column gives the layer
range on which each bus is routed. The bus plan check reads the same
tables and holds the routed design to them. Delays and lengths in the
Buses table are the first-order estimates of the first version of this
plan. The bus estimate of the placed compact layout and its routed and
extracted figures stand beside each other under Estimate and routed
figure.

Floorplan
---------

The die is 193.806 x 108.540 um (21,035.7 um2), with the core 1.08 um
inside it. This is the compact outline of release 2.0, a 1.8:1 rectangle
within 80% of the 26,421 um2 of releases 1.0 to 1.2. The floorplan keeps
their rule, which sizes the core from the frozen placed area (8,214.6 um2
of cells and 4,119.8 um2 of macros) at a starting utilization, and starts
at 60.5%, the lowest whose die stays within 21,137 um2. Coordinates are
in um from the south-west corner of the die. Routes are Manhattan, taken
to the farthest pin of a bus.

In R11 the queue pairs stood two rows high in an east column and took
60 um of the die's height, which would leave 46 um for the arbiter and
packer here. All 16 macros now stand in one row of facing pairs along the
south edge, pool pairs 0 to 3 from the west edge and queue pairs 0 to 3
up to the east edge, so that the logic has one band 70.8 um high over the
whole width. A pair's two macros face each other across a 5.0 um channel
that holds their M4 pins, and neighbouring pairs stand back to back,
2.0 um apart. The row takes 189.2 um of the 191.6 um core (16 macros of
8.36 um, eight channels and seven gaps), and what is left lies between
pool pair 3 and queue pair 0. The channels hold no rows. Wires reach the
macro pins on M4 in the channel and leave on M5 and M7 over the macros.

============================== =============================================
Object                         Position
============================== =============================================
channel N pins                 x 6.0 to 39.0 (N = 0) up to 105.2 to 138.2
                               (N = 3), 33.0 um each, on the north edge
port and skid registers        their channel's pin span, y 74.5 to 107.5
credit pins                    x 138.3 to 139.1
flit pins, flit register       x 139.2 to 187.8, register y 74.5 to 107.5
trackers                       under their channel, below the registers
pool pair p                    macros at x 1.1 + 23.8 p to 22.8 + 23.8 p,
                               y 1.1 to 34.7, pins on the 5.0 um channel
beat selects of pair p         fence over the pair, y 38.7 to 52.7
queue pair q                   macros at x 98.7 + 24.0 q to 120.9 + 24.0 q,
                               y 1.1 to 29.1, pins on the 5.0 um channel
arbiter, head buffers          above the queue pairs
packer and data buffer         under the flit register
ring node, crossings           beside the west pins, above the pool row
============================== =============================================

The north edge carries 1,947 pins between x 6.0 and 187.8 um, 0.093 um
apart on average. M5 offers 3,787 tracks there, fewer than the two tracks
for each pin that the pin placement keeps, so the pins alternate between
M5 and M7 (6,629 tracks together). Each layer then holds a pin every
0.187 um, on every fourth M5 track and every third M7 track. The channel
and flit buses are routed on M2 to M7 for that reason.

Each channel's 708 port and skid registers are placed before global
placement, in the order of their pins, column by column at 25% of the
box's area, and stay fixed. A box is 33 um deep, the least that holds 118
rows of six registers across a channel's 33 um span. In R11, at 35% and
50% in a box 24 um or 16 um deep, the global route overflowed by 117 to
215 gcells on M2 in the north strip (runs/layers.rst). The 4:1 beat
selects of each pool pair (469 cells, 55 um2) are held in a fence of
305 um2 over their pair, so that the slices cross sideways below the
registers. Without the fences the placer put the selects of every pair
into the north strip under channel 2.

Spare cells stand in 28 islands, seven columns and four rows over the
band above the macro row, since the row holds no standard cells
(doc/spare_cells.rst).

Power grid
----------

The register files draw most of the block's current, 131.9 mW of the
151.5 mW on the workload in run S9, and their own grids take it from their
M4 pins to M8 with M5 straps every 2.16 um, M6 straps every 5.4 um and M7
straps every 4.32 um over each macro. Of the 131.9 mW, 56.0 mW is the
specification's full-rate figure (3 mW for each queue file, 4 mW for each
pool file) and 75.9 mW the abstracts' own Liberty power, which sign-off
adds to it. The grid is therefore sized for more current than the
specification gives, and the drop below is pessimistic by the abstracts'
share. The standard cells draw the rest. In
run S2 the drop at standard cells was under 0.1% and the worst drop of
1.16% lay at the queue macros, so the core straps were denser than the
static drop needs. They are now spaced for the tracks of the long buses.

===== ============ =========================== ===========================
Layer Strap width  Pitch (VDD and VSS), before  Pitch now, tracks taken
===== ============ =========================== ===========================
M5    0.120 um     5.4 um, 7.1% of the tracks   10.8 um, 3.6%
M6    0.288 um     5.4 um, 14.2%                10.8 um, 7.1%
M7    0.544 um     5.4 um, 23.7%                21.6 um, 5.9%
===== ============ =========================== ===========================

A strap takes the tracks under it and one spacing on either side. The
M8 and M9 straps and the macro grids are as before.

The compact outline keeps this grid. Its macros draw the same current in
80% of the area, and all 16 now stand in the south row, so the drop
gathers at the macros and at the row's ends, where M8 and M9 straps
reach a macro from one side only. Sign-off fed each rail over its M9
pins on the first routed compact layout (run C1) and found 2.21% on VDD
and 1.22% on VSS, worst at the east queue macro ``u_q3.u_ram1`` (15.4 mV
of 700 mV), against 1.47% and 1.69% on R11. Each rail keeps 0.8% or more
of the 3% limit. The drop is an estimate, since the macro power rests on
their abstracts.

Layers
------

East-west wires use M4 and M6, north-south wires M5 and M7. Over a macro
only M5 to M7 are free, since the macros block M1 to M4, and no run over
a macro is longer than 40 um without a repeater. This bound follows the
wire planning with bounded over-the-block wires of "New Strategies for
High-Performance VLSI Physical Design" (Chapter 3). The pool and queue
buses reach their pins in the 5.0 um pair channels, and no bus crosses
the macro row, which ends every route that enters it.

The first version of this plan put the three long buses on M6 and M7
alone, whose resistance is about 60% of that of M4 and M5, following the
assignment of "A Novel Metric for Interconnect Architecture Performance"
(Sections 3 and 4). The long buses take M4 to M7, because one east-west
layer could not carry their crossing in R11. In the compact floorplan the
worst east-west cut lies at x = 96.6 um, between pool pair 3 and queue
pair 0. There the header enqueue of channels 0 to 2 (369), the pool
read-out (512), the tracker buses of channels 0 to 2 (114), the beat
slices of channel 3 to the four pool pairs (256) and the part of channel
2's slices whose registers lie east of the line (about 60) must cross,
about 1,310 wires in all. Between the macro row and the north edge,
70.8 um, M6 offers about 980 tracks once its straps and the router's 5%
reserve are taken off and M4 about 1,400, 1.8 times the demand. In R11
the worst cut needed 2,150 of 2,884 such tracks, because the pool pairs
spread under every channel and most slices crossed sideways. The three
trials of R11 that chose the layers were:

========================== =================================================
Long buses on              Result (runs/layers.rst)
========================== =================================================
M6, M7                     global route clean, but 210,000 router markers
                           after the first pass and 118,000 after six,
                           nearly all M6 shorts between x 60 and 140 um;
                           stopped (run R4)
M5 to M7                   routed clean in 650 s with wrong-way wires on M5
                           and M7; setup +9.9 ps in the flow (run R5)
M4 to M7                   routed clean in 53 s; setup +52.2 ps, hold
                           +8.8 ps in the flow (run R6), and +87.1 ps
                           and +9.9 ps once the scan enable tree was
                           repaired too (run R8)
========================== =================================================

The tracker bus keeps M4 to M6 and the queue heads M4 to M7. The channel
and flit buses are routed on M2 to M7, since their pins alternate between
M5 and M7 and their registers lie under them, and the two short buses
inside the packer (granted header, line to flit) on M2 to M5. A net that two buses
share follows the later bus in the Buses table, as the flow applies the
ranges in that order. This settles the 896 nets of the pool read-out that
also belong to the line to flit through the packer's bypass.

Repeaters
---------

At the lengths in this block a repeater saves little delay, because the
wire's own RC delay is small beside a buffer's intrinsic delay.
Repeaters are placed to hold the transition at the far end of each piece
under 118 ps (10% of the period) and to keep runs over macros short. The
repeater is BUFx4 of the LVT library, which reaches the following lengths
within 118 ps from a 60 ps input transition.

===== =============== ===============
Layer BUFx4 reach     BUFx8 reach
===== =============== ===============
M4    136 um          152 um
M5    148 um          164 um
M6    168 um          202 um
M7    188 um          218 um
===== =============== ===============

The plan spaces repeaters at most 150 um apart, within the reach on M5 to
M7. The repeater stage of the flow (``flow/7_repeaters.tcl``) looks at
every own net of a bus on the placed design, a net that carries a bit
from its start pin or to its end pin through buffers and inverters alone.
Where the farthest load lies more than 150 um from the driver, it places
BUFx4 repeaters along the route to that load, north-south first, one
every 150 um or less, hangs each load on the nearest point of the chain,
and marks the repeaters so that later repair neither sizes nor removes
them.

The first version of this plan counted one repeater for each long bit
from the whole route, 1,298 in all. On the frozen floorplan the selects,
the queue write muxes and the packer's bypass cut each long route into
pieces. On the placed design, 5 of the 1,989 own nets of the header
enqueue are longer than 150 um, and 35 of the 2,248 of the pool read-out.
The counts in the Buses table are these, with a tolerance of 3 cells.

Delay estimate
--------------

Resistance and capacitance per micron are those of the platform's layer
RC table (setRC.tcl), and the pitches those of the technology LEF. Vias
add 8 to 12 ohm each, which is negligible beside the wire.

===== ========= ============ ============
Layer Pitch     r (ohm/um)   c (fF/um)
===== ========= ============ ============
M4    48 nm     20.3         0.189
M5    48 nm     19.3         0.172
M6    64 nm     11.9         0.176
M7    64 nm     12.5         0.147
===== ========= ============ ============

Each piece of length l between two buffers is a distributed line with
delay 0.38 r c l\ :sup:`2` + 0.69 r l C\ :sub:`in`, where C\ :sub:`in` is
the next buffer's input capacitance (0.53 fF for BUFx4). The driving
buffer's delay and output transition are read from the SS tables of
BUFx4_ASAP7_75t_L (the worse of rise and fall) at its input transition
and at the load c l + C\ :sub:`in`. The transition at the far end is the
root of the sum of squares of the buffer's output transition and 2.2
times the line's Elmore delay. Cells and wires are derated by 5%.

For example, a 150 um piece on M6 has R = 1.78 kOhm and C = 26.4 fF. Its
wire delay is 0.38 x 1.78 x 26.4 + 0.69 x 1.78 x 0.53 = 18.5 ps, and BUFx4
drives it in 73.8 ps from a 60 ps input transition. The far-end transition
is 102 ps.

The source register of a bus drives its wire through a BUFx4 or a flop of
equal drive, and that driver's delay counts in the share. A macro's read
access (218 ps after rclk) belongs to the macro and is not counted, only
the wire and repeaters after its pin. As a check, the static timer was run
on a hand-written RC network of the channel 0 header enqueue route (flop,
BUFx4, 127 um, BUFx4, 153 um, flop) with the same layer RC and derates. It
gave 165 ps from the source buffer's input to the far flop's D pin,
against 174 ps by the arithmetic here.
Buses
-----

The share is that of the worst segment of each bus, as a part of the
1,176 ps period. The two pin segments are held to their port budgets
instead (551 ps inside the block for the channels and 611 ps for the
flit), and the figure given for them includes the pin buffer.

.. list-table::
   :header-rows: 1
   :widths: 13 8 15 8 10 14 16 8 8

   * - Bus
     - Width
     - From, to
     - Route (um)
     - Station at the end
     - Layers
     - Repeaters
     - Delay (ps)
     - Share
   * - channel headers and beats
     - 4 x 352
     - pins to port registers
     - 18
     - port register
     - M2, M3, M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 38
     - of 551 ps
   * - header enqueue
     - 4 x 123
     - port registers to queue macros
     - 280
     - queue macro
     - M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 8 (3)
     - 174
     - 14.8%
   * - beat slices
     - 4 x 256
     - port registers to pool pairs
     - 226
     - pool macro
     - M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 166
     - 14.1%
   * - pool read-out
     - 512
     - pool pairs to packer
     - 251
     - data buffer, or the flit register when the buffer is empty
     - M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 113 (3)
     - 141
     - 12.0%
   * - tracker ready and grant
     - 4 x 38
     - trackers to arbiter and back
     - 187
     - grant register, tracker row
     - M4, M5, M6
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 138
     - 11.7%
   * - queue heads
     - 4 x 128
     - queue macros to head buffers
     - 91
     - head buffer
     - M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 59
     - 5.0%
   * - granted header
     - 128
     - grant register to packer
     - 30
     - flit register
     - M2, M3, M4, M5
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 42
     - 3.6%
   * - line to flit
     - 512
     - data buffer to flit register
     - 50
     - flit register
     - M2, M3, M4, M5
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 50
     - 4.2%
   * - flit
     - 522
     - flit register to pins
     - 13
     - (link)
     - M2, M3, M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3)
     - 36
     - of 611 ps

The tracker bus of a channel carries its 32 ready bits to the arbiter and
a grant valid bit and 5-bit entry index back (38 wires, 43 at a depth of
36). The header enqueue entry is 122 bits at depth 32 and 123 above it.
Of the 128 bits of a queue head, 123 at most are used.

The Layers column lists every layer that a bus may be routed on, and the
Repeaters column gives the repeater cell, the greatest distance between
two repeaters, the planned count and its tolerance, in percent or,
without the percent sign, in cells. East-west runs take the even layers
and north-south runs the odd ones.

Stations
--------

The port and skid registers of each channel and the flit register are
placed in boxes at the top of the core, under their pins. Every box takes
the top 36 um of the core, whose north edge lies at y = 120.69 um, and
spans the x-range of its pins: each channel's request pins, and the
flit_data, flit_fmt and flit_valid pins for the flit register. Boxes are
given as x0 y0 x1 y1 in um from the die's south-west corner. Every
register whose instance name matches one of a station's patterns must
lie wholly inside its box. The flow places the registers inside these
boxes before global placement (``flow/stations.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Station
     - Registers
     - Box (um)
   * - channel 0
     - u_ing0.port_*, u_ing0.skid_*
     - 6.0 74.46 39.0 107.46
   * - channel 1
     - u_ing1.port_*, u_ing1.skid_*
     - 39.1 74.46 72.1 107.46
   * - channel 2
     - u_ing2.port_*, u_ing2.skid_*
     - 72.2 74.46 105.1 107.46
   * - channel 3
     - u_ing3.port_*, u_ing3.skid_*
     - 105.2 74.46 138.2 107.46
   * - flit
     - u_pack.flit_data*, u_pack.flit_fmt*, u_pack.flit_valid*
     - 139.2 74.46 187.8 107.46

Match rule
----------

A routed bus matches its plan when its wires lie on its planned layers.
A wire on another layer is allowed only to reach a pin. It must lie on
one of the access layers, and no point of it may be farther from a pin of
its own net (a cell, macro or port pin) than the access distance. The
distance is taken from the pin's box along x plus y. A net that two buses
share is judged by the plan of the later bus in the Buses table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Value
   * - access layers
     - M1 to M4
   * - access distance (um)
     - 1

Measured
--------

The bus plan check reads the Buses, Stations and Match rule tables above
(``read_bus_plan`` in ``scripts/busplan/plan.tcl``) and finds the pins of
each bus by query (``scripts/busplan/buses.tcl``). For every path from a
launching station's output to a capturing station's data pin through
combinational cells alone, it adds the net delays and the delays of the
buffers and inverters, at the slow corner with the 5% derates. The
launching cell's own delay is left out, whereas the estimate above counts
the source driver. The worst sum of each bus is held to 60% of the period
(706 ps), and the two pin segments to their port budgets. Lengths are
Manhattan, from pin to pin along the worst path into each capturing pin.

A bus also fails when one of its start bits does not reach the planned
station without passing another register, or when it reaches the next
station without passing its own. The nets on the paths above are the
bus's nets (``bus_nets`` in ``scripts/busplan/nets.tcl``). Its own nets
(``bus_bit_nets``) carry a start bit away from its start pin, or a bit to
an end pin, through buffers and inverters alone, and they are where the
repeaters belong. The flow's layer ranges and repeaters use the same two
sets. Three rules hold the layout to the plan:

- Layers. Every routed wire of a bus's nets on a layer outside its plan
  must keep to the match rule. The report gives the share of the bus's
  wire on its planned layers, the length outside them and the greatest
  distance from a pin. The placed design has no routed wires, and the
  report says that this rule was skipped.
- Repeaters. The instances of the planned repeater cell whose input and
  output nets are both own nets of the bus are counted and held to the
  planned count within its tolerance. Other buffers and inverters on the
  own nets are reported without a limit.
- Stations. Every register of a station must lie inside its box. The
  report gives the number outside and the greatest distance from the box.

The make include ``scripts/checks.mk`` holds the targets.
``check_bus_plan`` checks the placed design with parasitics estimated from
placement, and ``check_bus_plan_routed`` checks the routed design with
extracted parasitics. Both write their report to ``build/busplan``.
``check_bus_plan_bad`` shows the check failing on small layouts, each for
its own reason: a tightened limit, a wire on M8 far from its pins, a
register inserted before the queue macro, a bus that is not there, a
repeater count outside its tolerance and a port register outside its box.

The figures below are from the released layout R11 (commit 578825b, core
214.812 x 119.610 um), checked by the bus plan check on its routed DEF
with extracted parasitics in 180 s on four threads. Every rule passes on
every bus. Layout R8, the layout of release 1.0, gave the same verdict
with a worst segment of 550 ps (46.8%, header enqueue).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 10 10 10

   * - Bus
     - Length, max and mean (um)
     - On planned layers
     - Farthest off-plan wire from a pin (um)
     - Repeaters (plan)
     - Other buffers and inverters
     - Worst (ps)
     - Share
   * - channel headers and beats
     - 40, 21
     - 100.0%
     - 0.0
     - 0 (0)
     - 2,623
     - 202
     - of 551 ps
   * - header enqueue
     - 401, 309
     - 99.6%
     - 0.6
     - 5 (5)
     - 1,222
     - 495
     - 42.1%
   * - beat slices
     - 228, 166
     - 99.8%
     - 0.2
     - 0 (0)
     - 1,930
     - 366
     - 31.1%
   * - pool read-out
     - 281, 163
     - 99.9%
     - 0.2
     - 35 (35)
     - 1,173
     - 364
     - 30.9%
   * - tracker ready and grant
     - 234, 120
     - 98.5%
     - 0.4
     - 0 (0)
     - 212
     - 561
     - 47.7%
   * - queue heads
     - 136, 45
     - 99.9%
     - 0.1
     - 0 (0)
     - 0
     - 50
     - 4.3%
   * - granted header
     - 218, 81
     - 100.0%
     - 0.0
     - 0 (0)
     - 456
     - 316
     - 26.9%
   * - line to flit
     - 158, 71
     - 100.0%
     - 0.0
     - 0 (0)
     - 329
     - 200
     - 17.0%
   * - flit
     - 160, 13
     - 100.0%
     - 0.0
     - 0 (0)
     - 1,046
     - 185
     - of 611 ps

Every station register lies inside its box (2,832 channel registers and
521 flit registers). The worst segment is on the tracker bus, at 561 ps
or 47.7% of the period, from the arbiter's grant register to an entry of
tracker 2. Every wire off a bus's planned layers lies within 0.6 um of a
pin of its net, on M2 or M3. The router had first jogged 30 bus nets
onto M2 and M3 away from their pins (about 1 um of wire a bus, up to
29 um from a pin, run R7), and the detailed route stage now routes such
nets again.

Estimate and routed figure
--------------------------

The first estimate (Delay estimate above) treats a bus bit as one wire
from a BUFx4 to one load, and the routed segments of run R8 take two to
eight times its delay. In the layout most bus bits also feed compare, hash
and select logic, so they run through trees of weak buffers and inverters
of 25 to 100 ps a stage, and the pins gain a delay cell and hold buffers.
The bus estimate (``scripts/busplan/estimate.tcl``) predicts the routed
figure from the placed design of the repeater stage, before the clock tree
and routing. It measures every segment as the bus plan check does, from
the same start pins to the same end pins (``scripts/busplan/buses.tcl``),
as the sum of net delays and buffer and inverter delays at the slow corner
with the constraints' derates. It counts what the layout adds to a bus bit
in four parts.

- Trees. The timing-driven global placement repairs the design while it
  places it and keeps the buffers, 6.7% more cell area on R8 (6,853 cells
  named rebuffer, 5,617 of which remain in the routed layout). The placed
  design also holds the inverters behind the flops' QN pins, which the
  netlist has because each register keeps its true value and the scan
  flop has only QN, and the plan's repeaters. The estimate takes these as
  they are placed. No other stage repairs the design before the clock
  tree.
- Port buffers. The clock tree stage puts the delay cell HB4xp67 on every
  input and BUFx3 on every output, and the estimate inserts the same cells
  at the pins.
- Hold buffers, by the model below.
- Wires. Every net is priced on the Steiner tree of its placed pins with
  the platform's layer RC (``setRC.tcl``, whose resistance per micron on
  M4 to M7 is that of the extraction rules), averaged over the bus's
  planned layers, east-west and north-south apart. On M4 to M7 this gives
  16.1 ohm/um and 0.183 fF/um east-west and 15.9 ohm/um and 0.159 fF/um
  north-south, where the flow's placement estimate takes 32.3 ohm/um and
  0.173 fF/um for every net.

The repair stages (clock tree and global route) each run setup repair
first and then hold repair, and the estimate follows that order with the
flow's own settings from ``flow/settings.tcl``. Every end pin is timed at
both corners with ideal clocks, the port buffers in place.

- Setup repair. A path whose setup slack is under ``setup_margin`` is
  taken to be brought up to that margin, and the shortfall comes off its
  bus segment.
- Hold need. A segment that starts or ends at a port, or ends at a
  register file input, needs the hold margin (``hold_margin``, 10 ps) plus
  the window that the kit allows around the mean clock arrival, 5% of the
  period (58.8 ps), as ``scripts/check_clocks.tcl`` holds it. A port's
  budget counts from the mean arrival, and a register file is clocked from
  a buffer of its own beside a leaf of the tree, so the estimate can't
  bound their clock offset by less. Between two registers the tree is
  balanced (19.5 ps of skew over all registers at the fast corner on
  R10), and the margin alone is needed.
- First hold pass. An end pin is padded by what it needs, but only as far
  as its path keeps ``hold_setup_guard`` (150 ps) of setup slack.
- Second hold pass. What still misses the hold margin itself is padded
  while the path keeps setup slack.

Every ps missing at the fast corner costs 2.64 ps at the slow corner, the
ratio of slow to fast delay over the 1,517 buffers of the placed design,
derates included. A layout built with other settings is estimated with
its own through ``BUS_ESTIMATE_SETUP_MARGIN_PS`` and
``BUS_ESTIMATE_HOLD_GUARD_PS``. R8 was built with one hold pass and setup
repair to zero slack, which are a guard and a margin of 0.

The estimate must come within the bound below of the routed and extracted
figure on every bus, whichever of the two is larger. The estimate is meant
for placing the buses against the 706 ps limit when the outline or the
clock changes. On the largest routed figure (550 ps) 15% is 83 ps, about
half of what that segment leaves under the limit, and a bus estimated under
600 ps then stays under the limit when routed. Below 267 ps the bound is
40 ps instead, one stage of the trees that the repair after the clock tree
resizes and rebuilds, which no estimate from the placed design resolves.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bound
     - Value
   * - relative error (%)
     - 15
   * - absolute error (ps)
     - 40

The table gives the worst segment of every bus in ps. The first estimate
column is the estimate before the repair order and settings were modelled
(hold buffers by the window on every end pin, on R10's placed design). The
new estimate reads each layout's placed design, R8's with R8's settings.
The routed figures are those of ``check_bus_plan_routed`` on the final
layouts, and each error is given with its bound.

========================= ===== ====== ====== ====== ====== ============ ============
Bus                       First New    New    Routed Routed Error R8     Error R10
                                R8     R10    R8     R10
========================= ===== ====== ====== ====== ====== ============ ============
channel headers and beats 211   211    211    223    186    -12/40 yes   +25/40 yes
header enqueue            483   483    483    550    586    -67/82 yes   -103/88 no
beat slices               361   361    358    427    344    -66/64 no    +14/52 yes
pool read-out             472   472    472    429    359    +43/64 yes   +113/54 no
tracker ready and grant   518   457    457    483    413    -26/72 yes   +44/62 yes
queue heads               32    32     32     54     52     -22/40 yes   -20/40 yes
granted header            436   437    436    403    315    +34/60 yes   +121/47 no
line to flit              271   271    271    198    189    +73/40 no    +82/40 no
flit                      269   269    251    159    156    +110/40 no   +95/40 no
========================= ===== ====== ====== ====== ====== ============ ============

Six buses are within the bound on R8 and four on R10. The model changes
only the tracker bus, whose worst end pins lie between two registers and
were padded by the window before, and the hold buffers of a few beat
slices and flit pins. No estimated worst path lies under the setup margin,
so setup repair takes nothing off any bus on either layout. The misses
come from the repair's sizing after the clock tree, which sizes all cells
for slack and area (13,438 cells on R10, 13,146 on R8) and which the
estimate can't foresee. On R8 it also removed 1,231 of the placement's
buffers and rebuilt their trees, while on R10 it kept them and sized them.
The end pins of the missed segments keep 267 to 548 ps of setup slack on
the routed R10, so the 60 ps margin does not reach them as path repair.

- Header enqueue (R10). The routed worst segment (586 ps, into
  ``u_q3.u_ram0`` ``wdata_in[2]``) is estimated at 449 ps. The repair
  took ``rebuffer3633`` from BUFx3 to BUFx2 (83 to 107 ps), and the
  inverter ``rebuffer3635`` takes 86 ps routed against 27 ps estimated.
- Pool read-out (R10). The repair sized up the inverters behind the flit
  register, ``_051314_`` and ``rebuffer4622`` from INVx1 to INVx2 (124 to
  85 ps and 107 to 76 ps on the routed worst segment).
- Granted header and line to flit (R10). Both end on the same inverter
  pairs ahead of the flit register. The estimate's worst pair,
  ``rebuffer4803`` and ``rebuffer4804`` (108 and 132 ps), became INVx3 and
  INVx2. On R8 only the second was sized up, so line to flit missed there
  too.
- Beat slices (R8). The routed worst path runs through four INVx1, two of
  which the repair added, where the estimate's worst has an INVx1, an
  INVx2 and a BUFx3.
- Flit (both). The repair replaced the delay cell on ``flit_ready``
  (HB4xp67, 83 ps) by BUFx3, which takes 18 to 21 ps. The estimate keeps
  the delay cell that the clock tree stage puts on every input.

On the released layout R11, with a third NAND2 and NOR2 in each spare
island, the estimate (``make bus_estimate bus_estimate_compare``) comes
within the bound on four of nine buses:

========================= ======== ====== ============
Bus                       Estimate Routed Error R11
                          R11      R11
========================= ======== ====== ============
channel headers and beats 211      202    +9/40 yes
header enqueue            483      495    -12/74 yes
beat slices               358      366    -8/55 yes
pool read-out             472      364    +108/55 no
tracker ready and grant   457      561    -104/84 no
queue heads               32       50     -18/40 yes
granted header            436      316    +120/47 no
line to flit              271      200    +71/40 no
flit                      251      185    +66/40 no
========================= ======== ====== ============

The pool read-out, granted header, line to flit and flit misses are the
overestimates seen on R10. The tracker bus reads 104 ps under its routed
figure, whose worst segment runs from the arbiter's ``grant_new`` to
``u_trk2.waits_on[19][0]``; that path was not analysed.

The estimate's wires lean fast on the long buses in general. The extracted
resistance of R8's routed wires on M4 to M7, vias included, is 1.3 to 1.5
times the layer RC, and timed with the estimate's wires the routed netlist
gives 22 to 85 ps less than extracted on the header enqueue, beat slices,
pool read-out, tracker and queue heads.

``make bus_estimate`` runs the estimate on the repeater stage's database of
``FLOW_BUILD`` and writes ``estimate.txt`` to ``BUSPLAN_BUILD``, in 9 to
11 s on four threads. It fails when a bus gets no figure.
``make bus_estimate_compare`` holds that report to ``routed.rpt`` of
``check_bus_plan_routed`` for the same layout, and fails for a bus outside
the bound, for a bus that either report lacks and for reports of two
different layouts. ``make bus_estimate_bad`` shows these failures on the
small layout of the check's cases: the estimate of the buses that the
layout lacks, the bound tightened to 1% and 1 ps, and an estimate without
the bus.

Figures that involve the register files rest on their abstracts, a LEF
and a typical Liberty view with no layout, and are estimates: the macros'
pin positions and read access time, and so the pool read-out and queue
heads.
