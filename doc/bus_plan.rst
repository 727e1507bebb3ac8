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

This is the first version. Lengths come from the floorplan of the
`specification <spec.html>`_ before placement, and delays from the layer
RC and the repeater tables at the slow corner. Every figure here is an
estimate, to be replaced by the routed and extracted figures. The routed
design must match the plan in layers and repeaters, and each segment is
then held to the 706 ps limit with extracted parasitics.

Floorplan of the estimate
-------------------------

The die is taken as about 213 x 119 um, the outline estimated in the
specification. Coordinates are in um from the south-west corner. Routes
are Manhattan, taken to the farthest pin of a bus. The first synthesized
netlist gives a die of 204 x 115 um, which shortens every route by about
4% and leaves the estimates on the safe side.

============================== =============================================
Object                         Position
============================== =============================================
channel N pins                 centred at x = 24 + 36.4 N, on the north edge
port registers                 y = 110, under their pins
flit pins, flit register       x 153 to 206, register at y = 110
trackers                       under their channel, y = 90
pool pair p                    channel centred at x = 16 + 36.6 p, pins y 1 to 35
queue pairs 2 and 3            channels at x = 161 and 196, pins y 1 to 29
queue pairs 0 and 1            channels at x = 161 and 196, pins y 33 to 61
arbiter, head buffers          around (178, 75)
packer and data buffer         around (178, 90)
============================== =============================================

Pool pair p lies under channel p, offset by about 8 um, so the slice of
channel N for pair p crosses 36.5 x \|N - p\| um sideways.

Layers and repeaters
--------------------

East-west wires use M4 and M6, north-south wires M5 and M7. The macros
block M1 to M4, so over a macro only M5 to M7 are used, and no run over a
macro may be longer than 40 um without a repeater. This bound follows
the wire planning with bounded over-the-block wires of "New Strategies
for High-Performance VLSI Physical Design" (Chapter 3). No planned route
runs more than 28 um over a macro. The pool buses reach the pins along the
14 um pair channels, and buses to the lower queue row cross the upper
row's 28 um macros.

The long buses take M6 and M7, whose resistance is about 60% of that of
M4 and M5, and the shorter ones M4 and M5. Longer wires go to higher layer
pairs, and repeaters are spent on the longest wires first within a fixed
repeater budget, as in the assignment of "A Novel Metric for Interconnect
Architecture Performance" (Sections 3 and 4). The macro pairs are placed
under the sources and sinks of their buses, so that each bus runs in a
few straight strips (bus-driven floorplanning, "New Strategies for
High-Performance VLSI Physical Design", Chapter 2), and the repeater sites are planned together
with the pin order (Chapter 5 of the same work, on integrated pin
assignment and buffer planning).

At the lengths in this block a repeater saves almost no delay, because
the wire's own RC delay is small beside a buffer's intrinsic delay.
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

The plan places a repeater where a route is longer than about 165 um, at
one of a few sites. BUFx8 reaches 15 to 20% farther for 1.6 times the input
load and 1.7 times the area, and serves only where no site lies within
reach.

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

The routes of the beat slices depend on the distance between channel and
pair. The straight slices (N = p) are 117 um long and take 66 ps. The six
slices with \|N - p\| of 2 or 3 are longer than 165 um, and only they get a
repeater. The pool read-out of pair 3 is 141 um long and runs without one.
Channel 3's header enqueue to queue 0 is the shortest at 76 um.

The Layers column lists every layer that a bus may be routed on, and the
Repeaters column gives the repeater cell, the greatest distance between
two repeaters, the planned count and its tolerance, in percent or, without
the percent sign, in cells. East-west runs take the even layer of a pair
and north-south runs the odd one. The header enqueue has its repeaters at
the north-west corner of the east column, the beat slices above their
pair on the six slices that cross two or more pairs, and the pool
read-out of pairs 0 to 2 south-west of the east column. The tracker bus
has one per wire for channel 0, and the two pin segments are driven by
the port buffers alone.

Stations
--------

The port and skid registers of each channel and the flit register are
placed in boxes at the top of the core, under their pins. Every box takes
the top 16 um of the core, whose north edge lies at y = 120.69 um. A
channel's box spans the x-range of its pins widened by 10 um on each
side, cut at the core's west edge, and the flit box spans the x-range of
the flit_data, flit_fmt and flit_valid pins. Boxes are given as x0 y0 x1
y1 in um from the die's south-west corner. Every register whose instance
name matches one of a station's patterns must lie wholly inside its box.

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
distance is taken from the pin's box along x plus y.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Value
   * - access layers
     - M1 to M4
   * - access distance (um)
     - 3

Track supply
------------

The east-west buses meet in two cuts. North-south, the beat slices leave
the north strip over the whole width, and the pair channels are the
narrowest passages.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Cut
     - Wires
     - Tracks
   * - north-south line at x = 71, between pool pairs 1 and 2
     - beat slices 512, header enqueue 246, tracker 76, pool read-out
       256, crossings 46, in all 1,136
     - M4 1,687 above the pool row, M6 1,856
   * - north-south line at x = 144, west of the east column
     - header enqueue 492, tracker 152, pool read-out 512, crossings 46,
       in all 1,202
     - M4 2,475, M6 1,856
   * - east-west line through the tracker band
     - beat slices 1,024, header enqueue 492, pool read-out 512
     - M5 4,430, M7 3,320
   * - pool pair channel, 14 um
     - selected write data 128, read data 128, addresses and enables
       about 25
     - M5 291, M7 218
   * - queue pair channel of the upper row, 14 um
     - its own write and read data 256 and addresses, and the lower
       pair's buses where they do not cross the macros
     - M5 291, M7 218

On the first synthesized outline the track counts are about 4% lower.
The power grid's straps take about 3% of the M5 tracks, 6% of M6 and 6% of
M7 outside the macros. The 4:1 beat selects of each pool pair sit at the
north end of its channel, so the 256 incoming slice wires end there, and
only the selected data, the read data and the addresses use the channel.

Result
------

The worst segment is the header enqueue from channel 0 to queue 3, at an
estimated 174 ps, or 14.8% of the period and a quarter of the 706 ps
limit. Every other segment has more margin. No segment needs a pipeline
station, so the seventh cycle of the read latency stays unused.

The plan places 1,298 repeaters (492 + 384 + 384 + 38), about 133 um2 of
BUFx4, and every switching port has a buffer beside its pin. Both count
in the placed-cell figure from which TRACKER_DEPTH is set.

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

The figures below are from the placed design that the flow builds from
the synthesized netlist at TRACKER_DEPTH 31 (50,400 standard cells, core
203.2 x 113.1 um), placed into ``build/busplan/flow`` and checked there
with ``make FLOW_BUILD=build/busplan/flow
check_bus_plan``. The check took 75 s on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 12 10 10 10 12

   * - Bus
     - Start bits
     - Length, max and mean (um)
     - Repeaters
     - Worst (ps)
     - Share
     - Plan (ps)
     - Result
   * - channel headers and beats
     - 1,408
     - 151, 42
     - 36
     - 134
     - of 551 ps
     - 38
     - pass
   * - header enqueue
     - 412
     - 185, 125
     - 1,091
     - 516
     - 43.9%
     - 174
     - pass
   * - beat slices
     - 1,024
     - 187, 131
     - 827
     - 361
     - 30.7%
     - 166
     - pass
   * - pool read-out
     - 512
     - 250, 149
     - 771
     - 311
     - 26.4%
     - 141
     - fail, bypass
   * - tracker ready and grant
     - 132
     - 251, 111
     - 4,421
     - 475
     - 40.4%
     - 138
     - pass
   * - queue heads
     - 474
     - 120, 41
     - 0
     - 49
     - 4.2%
     - 59
     - pass
   * - granted header
     - 96
     - 94, 51
     - 156
     - 234
     - 19.9%
     - 42
     - pass
   * - line to flit
     - 1,536
     - 45, 9
     - 128
     - 24
     - 2.0%
     - 50
     - pass
   * - flit
     - 522
     - 139, 60
     - 662
     - 286
     - of 611 ps
     - 36
     - pass

Every segment is within its limit. The worst is the header enqueue at
516 ps, or 43.9% of the period, against 174 ps in the plan, followed by
the tracker bus at 475 ps and the beat slices at 361 ps. Most measured
delays are two to eight times the estimates, and only the queue heads and
the line to flit come in below them. The placement's repeaters are mostly
INVx1 cells, which take up to 160 ps each on the longer wires, where the
plan assumes BUFx4 at about 74 ps for 150 um. The worst paths of the
header enqueue and the tracker bus also run through control fan-out (the
queue select from the write and class bits, and the arbiter's head
selection) rather than along one data bit.

The first check failed the pool read-out on its stations. When the data
buffer is empty, the packer's bypass takes the pool read data straight to
the flit register, which the plan did not show. That segment measured 291
ps, within the limit, so the plan now gives the pool read-out both ends,
and the check passes on the same placement.

The port registers and the flit register are not placed under their
pins. The channel pins reach their port and skid registers over up to
151 um (42 um on average, against 18 um in the plan), and the flit
register reaches the flit pins over up to 139 um (60 um on average,
against 13 um). Both segments stay well within their port budgets.

Some counts differ from the plan by definition. The start bits of the
header enqueue are the 96 header bits and 7 line bits of each channel's
port register, since the stamp, select and tracker index that complete
the 123-bit entry come from other units. The repeater count takes every
buffer and inverter on any path of the bus, including the inverters
behind the scan flops, which have only a QN output, so it cannot be
compared one to one with the planned repeaters.

Layers are not measured on the placed design. A trial run of the clock
tree and routing stages on the same netlist, not yet the hand-off
database, was checked with ``check_bus_plan_routed`` and extracted
parasitics in 135 s.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 10 10 20 10

   * - Bus
     - Length, max and mean (um)
     - Repeaters
     - Worst (ps)
     - Share
     - Layers outside the plan
     - Result
   * - channel headers and beats
     - 144, 40
     - 2,282
     - 277
     - of 551 ps
     - M6, M7
     - fail
   * - header enqueue
     - 207, 129
     - 1,498
     - 585
     - 49.7%
     - M4, M5
     - fail
   * - beat slices
     - 186, 133
     - 1,288
     - 426
     - 36.2%
     - M4, M5
     - fail
   * - pool read-out
     - 227, 148
     - 913
     - 280
     - 23.8%
     - M4, M5
     - fail, bypass
   * - tracker ready and grant
     - 232, 111
     - 4,392
     - 391
     - 33.2%
     - M7
     - fail
   * - queue heads
     - 133, 40
     - 0
     - 38
     - 3.2%
     - M5, M6
     - fail
   * - granted header
     - 104, 50
     - 169
     - 265
     - 22.5%
     - M6, M7
     - fail
   * - line to flit
     - 51, 8
     - 128
     - 21
     - 1.8%
     - M6, M7
     - fail
   * - flit
     - 140, 62
     - 1,096
     - 292
     - of 611 ps
     - M6, M7
     - fail

Every routed segment stays within its limit, and the worst is again the
header enqueue, at 585 ps or 49.7% of the period. The layer check fails
on all nine buses, because each of them uses every layer from M2 to M7.
The header enqueue, for example, has 38% of its 61 mm of wire on M4 and
M5, where the plan puts it on M6 and M7 alone. The flow gives the router
one layer range, M2 to M7, for every signal net, so the planned layer
assignment is not applied. The pool read-out still bypasses its data
buffer, at 280 ps.

On the signed-off layout (run R3 in runs/, frozen outline, commit
33c9850), ``make check_bus_plan_routed`` gave the same picture. Every
segment is within its limit, and the layer check fails on all nine buses:

.. list-table::
   :header-rows: 1

   * - Bus
     - Worst segment (ps)
     - Share
     - Repeaters
   * - channel headers and beats
     - 253
     - of 551 ps
     - 2,178
   * - header enqueue
     - 554
     - 47.1%
     - 1,504
   * - beat slices
     - 477
     - 40.5%
     - 1,102
   * - pool read-out
     - 275
     - 23.4%
     - 936
   * - tracker ready and grant
     - 427
     - 36.3%
     - 4,415
   * - queue heads
     - 34
     - 2.9%
     - 0
   * - granted header
     - 280
     - 23.8%
     - 187
   * - line to flit
     - 30
     - 2.6%
     - 136
   * - flit
     - 348
     - of 611 ps
     - 1,146

A trial that gave each bus its own layer range is recorded in runs/ (the
layer ranges record). With the long buses on M5 to M7 it routed clean
once and overflowed by one track when run again, so the flow does not
apply it yet, and the layer rule of this plan stays open.
