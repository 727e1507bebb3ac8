Bus plan of iarb
================

With every wide interface on the north edge, the write data of iarb
crosses the block's depth twice. The 1,024 bits of channel beats run down
to the pool row on the south edge, and the 512-bit pool read-out runs back
up to the packer under the flit pins, in the tracks that the headers need
on their way to the queues in the east column. This plan gives every bus
wider than 64 bits its width, route, stations, layers and repeaters, and
the share of the period that its worst station-to-station segment spends
in wire and repeaters. The specification's limit for that share is 60% of
the 1,176 ps period, 706 ps.

The layout flow builds the plan from three of its tables. The Stations
table fixes the port, skid and flit registers under their pins, the
Repeaters column of the Buses table gives the repeater cell and spacing
that the repeater stage inserts, and the Layers column gives the layer
range on which each bus is routed. The bus plan check reads the same
tables and holds the routed design to them. Delays and lengths in the
Buses table are the estimates of the first version of this plan, and the
routed and extracted figures of run R8 stand beside them under Measured.

Floorplan
---------

The die is 216.972 x 121.770 um, the outline frozen at RTL freeze, with
the core 1.08 um inside it. Coordinates are in um from the south-west
corner of the die. Routes are Manhattan, taken to the farthest pin of a
bus.

============================== =============================================
Object                         Position
============================== =============================================
channel N pins                 x 6.0 to 43.2 (N = 0) up to 117.9 to 155.1
                               (N = 3), 37.2 um each, on the north edge
port and skid registers        their channel's pin span, y 84.7 to 120.7
flit pins, flit register       x 156.1 to 210.9, register y 84.7 to 120.7
trackers                       under their channel, below the registers
pool pair p                    macros at x 1.1 + 40.2 p to 29.7 + 40.2 p,
                               y 1.1 to 34.7, pins on the 12 um channel
beat selects of pair p         fence over the pair, y 38.7 to 52.7
queue pairs 2 and 3            x 154.4 to 215.5, y 1.1 to 29.1
queue pairs 0 and 1            x 154.4 to 215.5, above queue pairs 2 and 3
arbiter, head buffers          west of the queue column
packer and data buffer         under the flit register
============================== =============================================

Each channel's 708 port and skid registers are placed before global
placement, in the order of their pins, column by column at 25% of the
box's area, and stay fixed. At 35% and 50% in a box 24 um or 16 um deep,
the global route overflowed by 117 to 215 gcells on M2 in the north
strip (runs/layers.rst). The 4:1 beat selects of each pool pair (469
cells, 55 um2) are held in a fence of 401 um2 over their pair, so that the
slices cross sideways below the registers, as the first version of this
plan intended. Without the fences the placer put the selects of every
pair into the north strip under channel 2.

Power grid
----------

The register files draw most of the block's current, 131.8 mW of the
151.3 mW on the workload in run S2, and their own grids take it from their
M4 pins to M8 with M5 straps every 2.16 um, M6 straps every 5.4 um and M7
straps every 4.32 um over each macro. The standard cells draw the rest. In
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
M8 and M9 straps and the macro grids are as before. The drop measured
with this grid is given under Measured.

Layers
------

East-west wires use M4 and M6, north-south wires M5 and M7. Over a macro
only M5 to M7 are free, since the macros block M1 to M4, and no run over
a macro is longer than 40 um without a repeater. This bound follows the
wire planning with bounded over-the-block wires of "New Strategies for
High-Performance VLSI Physical Design" (Chapter 3). The pool buses reach
their pins along the 12 um pair channels, and buses to the lower queue
row cross the upper row's 28 um macros.

The first version of this plan put the three long buses on M6 and M7
alone, whose resistance is about 60% of that of M4 and M5, following the
assignment of "A Novel Metric for Interconnect Architecture Performance"
(Sections 3 and 4). The long buses now take M4 to M7, because one
east-west layer cannot carry their crossing. At x = 100 um, between
channels 2 and 3, these wires must cross east-west: the header enqueue of
channels 0 to 2 (369), the pool read-out of pairs 0 to 2 (384), the
tracker buses of channels 0 to 2 (114) and the beat slices between
channels and pairs on opposite sides of the line (about 1,280), in all
about 2,150. Between the pool row and the north edge, M6 offers about
1,590 tracks at that line once its straps and the router's 10% reserve
are taken off (901 above the select fences and 685 over the pool row),
and M4 another 1,294 above the fences. M6 alone falls short by a quarter,
and M4 with M6 leaves a third spare. The three trials bear this out:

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
bus is routed on M2 to M7, since its pins alternate between M5 and M7 and
its registers lie under them, and the three short buses around the packer
(granted header, line to flit, flit) on M2 to M5. A net that two buses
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
     - BUFx4_ASAP7_75t_L every 150 um, 5 (3)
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
     - BUFx4_ASAP7_75t_L every 150 um, 35 (3)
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
     - M2, M3, M4, M5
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
     - 6.0 84.69 43.2 120.69
   * - channel 1
     - u_ing1.port_*, u_ing1.skid_*
     - 43.3 84.69 80.5 120.69
   * - channel 2
     - u_ing2.port_*, u_ing2.skid_*
     - 80.6 84.69 117.8 120.69
   * - channel 3
     - u_ing3.port_*, u_ing3.skid_*
     - 117.9 84.69 155.1 120.69
   * - flit
     - u_pack.flit_data*, u_pack.flit_fmt*, u_pack.flit_valid*
     - 156.1 84.69 210.9 120.69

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

The figures below are from the routed layout R8 (commit ce5536e, core
214.812 x 119.610 um), checked with ``make check_bus_plan_routed`` in
202 s on four threads. Every rule passes on every bus.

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
     - 43, 21
     - 100.0%
     - 0.0
     - 0 (0)
     - 3,184
     - 223
     - of 551 ps
   * - header enqueue
     - 398, 275
     - 99.5%
     - 0.5
     - 5 (5)
     - 1,469
     - 550
     - 46.8%
   * - beat slices
     - 228, 168
     - 99.7%
     - 0.2
     - 0 (0)
     - 2,102
     - 427
     - 36.3%
   * - pool read-out
     - 280, 163
     - 99.9%
     - 0.2
     - 35 (35)
     - 1,145
     - 429
     - 36.4%
   * - tracker ready and grant
     - 218, 119
     - 98.5%
     - 0.5
     - 0 (0)
     - 228
     - 483
     - 41.1%
   * - queue heads
     - 136, 45
     - 99.9%
     - 0.1
     - 0 (0)
     - 0
     - 54
     - 4.6%
   * - granted header
     - 219, 82
     - 100.0%
     - 0.0
     - 0 (0)
     - 433
     - 403
     - 34.3%
   * - line to flit
     - 159, 72
     - 100.0%
     - 0.0
     - 0 (0)
     - 265
     - 198
     - 16.9%
   * - flit
     - 159, 13
     - 100.0%
     - 0.0
     - 0 (0)
     - 1,046
     - 159
     - of 611 ps

Every station register lies inside its box (2,832 channel registers and
521 flit registers). The worst segment is the header enqueue, at 550 ps
or 46.8% of the period, from a port register of channel 0 to queue 1.
Every wire off a bus's planned layers lies within 0.5 um of a pin of its
net, on M2 or M3. The router had first jogged 30 bus nets onto M2 and M3
away from their pins (about 1 um of wire a bus, up to 29 um from a pin,
run R7), and the detailed route stage now routes such nets again.

Estimate and routed figure
--------------------------

The routed segments take two to eight times the estimated delay, except
the queue heads. The estimate is kept as the plan's first figure and the
routed one stands beside it; the estimate method is not a predictor of
the routed delay at this block's lengths, for the reasons below.

========================= ========== ========== =================================
Bus                       Estimate   Routed R8  Main cause of the difference
========================= ========== ========== =================================
header enqueue            174 ps     550 ps     fan-out tree of the header bit
beat slices               166 ps     427 ps     fan-out tree, inverter after QN
pool read-out             141 ps     429 ps     inverter pairs of the repair
tracker ready and grant   138 ps     483 ps     grant fan-out to 31 entries
queue heads               59 ps      54 ps      as planned
granted header            42 ps      403 ps     inverter pairs of the repair
line to flit              50 ps      198 ps     inverter pairs of the repair
channel headers, beats    38 ps      223 ps     input delay cell and hold buffers
flit                      36 ps      159 ps     output buffer, inverter after QN
========================= ========== ========== =================================

The estimate treats a bus bit as one wire from a BUFx4-strength driver to
one load, with a BUFx4 every 150 um. In the layout most bus bits also feed
compare, hash and select logic, so the repair builds buffer trees on them,
and each stage is a weak buffer or inverter of 25 to 100 ps. The worst
header enqueue path runs through six such stages: two INVx1 behind the
scan flop's QN output (ASAP7's scan flop has no Q), then BUFx2, INVx1 and
INVx2 up to the write select, and BUFx2 after it. The pool
read-out and the packer buses run through pairs of INVx1 and INVx2 that
the setup repair inserted to split their loads. On the two pin segments,
the input's delay cell (130 ps) and the hold buffers take most of the
223 ps, since the port registers now sit within a few um of their pins
and the inputs count from the mean clock arrival. The queue heads are
point-to-point wires from the macro pins to the head buffers, and there
the estimate holds.

Figures that involve the register files rest on their abstracts, a LEF
and a typical Liberty view with no layout, and are estimates: the macros'
pin positions and read access time, and so the pool read-out and queue
heads.
