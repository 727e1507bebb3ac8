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
The specification's limit for that share is 60% of the 1,000 ps period,
600 ps.

The layout flow builds the plan from three of its tables. The Stations
table fixes the port, skid and flit registers under their pins, the
Repeaters column of the Buses table gives the repeater cell and spacing
that the repeater stage inserts, and the Layers column gives the layer
range on which each bus is routed. The bus plan check reads the same
tables and holds the routed design to them. The repeater estimate reads
the areas of the Floorplan section as well. Delays and lengths in the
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
pool pair p                    macros at x 1.1 + 23.8 p to 22.8 + 23.8 p,
                               y 1.1 to 34.7, pins on the 5.0 um channel
beat selects of pair p         fence over the pair, y 38.7 to 52.7
queue pair q                   macros at x 98.7 + 24.0 q to 120.9 + 24.0 q,
                               y 1.1 to 29.1, pins on the 5.0 um channel
============================== =============================================

The placer is free to put the other cells anywhere in the core. Each unit
has an area in the plan, given below as x0 y0 x1 y1 in um. The rest of
each ingress stays with its registers, the trackers lie under their
channel below the registers, the queues and the arbiter above the queue
pairs, the packer and its data buffer under the flit register, and the
ring node and crossings beside the west pins above the pool row. The
repeater estimate (Repeaters below) takes every cell of a unit to lie at
the centre of its area.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Area
     - Cells
     - Box (um)
   * - ingress 0
     - u_ing0.*
     - 6.0 74.46 39.0 107.46
   * - ingress 1
     - u_ing1.*
     - 39.1 74.46 72.1 107.46
   * - ingress 2
     - u_ing2.*
     - 72.2 74.46 105.1 107.46
   * - ingress 3
     - u_ing3.*
     - 105.2 74.46 138.2 107.46
   * - tracker 0
     - u_trk0.*
     - 6.0 52.7 39.0 74.46
   * - tracker 1
     - u_trk1.*
     - 39.1 52.7 72.1 74.46
   * - tracker 2
     - u_trk2.*
     - 72.2 52.7 105.1 74.46
   * - tracker 3
     - u_trk3.*
     - 105.2 52.7 138.2 74.46
   * - queue 0 and its head buffers
     - u_q0.*
     - 98.7 31.1 120.9 52.7
   * - queue 1 and its head buffers
     - u_q1.*
     - 122.7 31.1 144.9 52.7
   * - queue 2 and its head buffers
     - u_q2.*
     - 146.7 31.1 168.9 52.7
   * - queue 3 and its head buffers
     - u_q3.*
     - 170.7 31.1 192.9 52.7
   * - arbiter
     - u_arb.*
     - 98.7 31.1 192.9 52.7
   * - packer and data buffer
     - u_pack.*
     - 139.2 52.7 187.8 74.46
   * - ring node and crossings
     - u_ring.*, u_sync.*
     - 1.08 38.7 6.0 107.46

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
pins on the released compact layout (run S13) and found 2.21% on VDD and
1.23% on VSS, worst at the east queue macro ``u_q3.u_ram1`` (15.4 mV of
700 mV), against 1.47% and 1.69% on R11. Each rail keeps 0.8% or more of
the 3% limit. The last VDD strap on M9 ends 1.4 um short of that macro,
and M8 and M9 straps every 5.4 um, which would put both rails over every
macro, were tried only in runs that were not taken (design review
CR-3). The drop is an estimate, since the macro power rests on
their abstracts.

Macro row
---------

Release 2.3 placed every register file in R0 or MY. In that orientation
the read data pins lie at the macro's foot, 0.0 to 9.1 um above the
bottom edge of a 33.6 um pool file and 0.1 to 6.1 um above that of a
28.0 um queue file, so every read bit climbed 24 to 33 um of the pair's
channel before it reached the band, and 35 of its 84 runs over 40 um
were such climbs with a jog. This section plans the row with both
macros of every pair turned over: the west macro of a pair placed R180
and the east one MX. Both pin edges still face the shared channel, and
the pin column is read from the top edge down. The flow builds it when
the pairs are listed as turned (``turned_pairs`` in flow/settings.tcl),
and the floorplan check holds the orientation that the setting gives.
Release 2.4 keeps the row upright, because no turned layout kept the bus
nets on their planned layers in the detailed route (Measured below).

Pin groups
~~~~~~~~~~

Distances are from the macro's top edge, which lies 2 um below the band
(the halo). They follow from the register files' abstracts.

================ ======================= ======================= ===============
Pin group        Pool file (33.6 um)     Queue file (28.0 um)    2.3 (R0, MY)
================ ======================= ======================= ===============
rdata_out (64)   0.1 to 9.1 um           0.1 to 6.2 um           24 to 33 um
wdata_in (64)    9.6 to 18.7 um          7.4 to 13.5 um          15 to 24 um
raddr, waddr     19.2 to 21.4 um         14.7 to 16.9 um         12 to 14 um
wmask_in (64)    21.9 to 30.9 um         18.2 to 24.2 um         2.7 to 12 um
wen, ren         31.4 to 31.6 um         25.5 to 25.6 um         2.1 to 2.5 um
wclk, rclk       31.7 to 31.8 um         25.6 to 25.7 um         1.8 to 2.4 um
VDD, VSS         M4 bars, whole height   M4 bars, whole height   the same
================ ======================= ======================= ===============

The M4 pins of a turned macro lie on the M4 tracks only where its top
edge lies 0.012 um above a track's centre line less half a pitch, so the
row's y follows each file's height. The pool row therefore starts at
y 1.080 um and the queue row at 1.112 um, against 1.104 um for both in
2.3, and the row's top edges move by less than 0.03 um.

Channel use
~~~~~~~~~~~

A pair's channel is 5.0 to 5.4 um wide and holds no rows. Its M4 takes
the pins' stubs, and the wires leave on M5 over the macros beside it. At
the channel's mouth all of a pair's signal nets cross the top edge:
128 read bits, 128 write bits, 21 address bits (12 on a queue pair),
three or two enables, four clocks and the write masks' ties. That count is the same in
2.3, so the mouths carry no more wires than before. The read bits now
rise at most 9.1 um and the write bits 18.7 um, while the addresses,
enables and clocks reach 15 to 32 um down. Each macro has its own clock
pins behind its own gate, so a clock climbs at most 32 um. The addresses
and enables of a queue pair, and the read address and enable of the pool,
are shared by both macros of the pair, so such a net goes down the
channel and across it to both pin columns, about 36 um for the pool's
read enable, the nearest to the bound. The pool's shared nets keep their
buffer at each pair's mouth. The write mask is tied high by one tie cell
in the netlist, whose net reached all 1,024 mask pins, and placement's
repair gives each pin a tie of its own. Its pins now lie 18 to 31 um
down, so 64 wires a macro would climb the channel, and one tie for a
macro would join the climb to a column of 64 pin stubs. The flow gives
every 4 mask pins a tie of their own before global placement and holds
those 256 nets from the repair, which leaves a climb of at most 31 um and
four short stubs on each.

Write selects and loads
~~~~~~~~~~~~~~~~~~~~~~~

The beat selects of each pool pair stay in the fence over their pair
(y 38.7 to 52.7 um), and their write data now falls 10 to 19 um into the
channel instead of 15 to 24 um. The first loads of the pool read-out
keep their planned repeater at the channel's mouth, 1 um above the halo,
and the queue read pins keep theirs at the mouth of the queue pair.

The 47 header enqueue bits of 2.3 that ran over the row went from write
selects that placement put above queue pairs 0 and 1 to the write pins
of queue pairs 2 and 3. M6 over the macros is nearly free, so the router
ran them there at the height of the write pins. Turning the row moves
those pins 7 um nearer the band, which does not by itself take the runs
off the row. The gaps between neighbouring pairs are therefore closed on
M2, M4 and M6 from the row's foot up to the macros' top edge, so that no
wire can run east-west from one pair to the next inside the row. A header
bit to queue pair 2 or 3 then crosses the gaps in the band and drops into
its own pair's channel, and the same holds for every other net that
reaches more than one pair. M5 and M7 still cross the gaps north-south.
The write selects stay where placement puts them, since a fence over each
queue pair (layouts B1 and B2 of 2.3) took all header bits four times
into one band.

The first version of this plan held back 90% of M6 over the queue macros
instead. Its layout T1 overflowed by 607 tracks on M6 over the queue
macros at the write pins' height, because each pair's 260 nets cross the
top edge and a third of them must leave sideways over the macros on M6
(design review MR-2). A mouth repeater on every queue write pin driven
from beyond its pair took the header off the row on layout T3, but on
T4 the detailed route left 363 bus nets off their layers after 14
rounds, against none on 2.3 (runs/macro_row.rst).

Expected runs
~~~~~~~~~~~~~

================================= ============= ===================================
Group of 2.3's 84 nets            2.3           Expected on 2.4
================================= ============= ===================================
header enqueue to queue pairs     47, up to     none over 40 um; drops of 9 to
2 and 3                           63.9 um       16 um from the band
pool read pins (19)               41 to 54 um   none; climbs of 2 to 11 um and a
                                                jog of at most 5 um
queue read pins (16)              41 to 54 um   none; climbs of 2 to 8 um
two others                        over 40 um    not known in detail (2.3's report
                                                lists only its worst ten)
clocks, enables, addresses        under 40 um   15 to 36 um each
write mask ties, one a 4 pins     under 40 um   up to about 31 um
================================= ============= ===================================

Cost
~~~~

The figures are first-order, from the pin distances above and the
layer RC of section Delay estimate.

- Wire. The read bits lose about 24 um each (1,024 bits) and the write
  bits about 6 um (1,024 bits), while the addresses, enables, clocks and
  mask ties gain about 2,800 um in all, so the signal wire falls by
  about 28,000 um, 4% of 2.3's 629,639 um. The mask ties take 256 cells
  where the repair gave 1,024.
- Crossing. The tracks in the crossing above queue pair 0 are unchanged.
  The header's east-west runs to queue pairs 2 and 3 lie east of it, and
  they add up to 256 wires to the band over queue pairs 0 and 1, where
  M6 and M4 hold over 2,300 tracks between the row and the north edge.
- Clock pins and gate lead. Each clock gate stands in the first row
  above its pin and drives its 25 fF pin through 28 um (queue file) to
  34 um (pool file) of M5, 530 to 880 ohm, which adds 15 to 23 ps of
  latency at SS and 55 to 68 ps of slew at the typical corner by the
  method of section Delay estimate (design review MR-1). The clock
  check's window is 50 ps around the registers' mean and its slew limit
  60 ps at the typical corner. 2.3's pins lay 18.9 to 41.7 ps after the
  mean, so the latest few come over the window at SS, and the repeater
  ECO's rule, which gives the tree buffer above such a gate a BUFx12f,
  takes them back, as it took 2.3's worst pin from 56.4 ps. The gate
  lead of the register-file gates grows from 63 to 69 ps to about 80 to
  90 ps, while the worst lead, 128.9 ps on 2.3, is a packer gate's.
- Hold. The write data reaches the macros through shorter wires while
  their clocks arrive 12 to 20 ps later at FF, so hold at every
  register-file input, the read addresses and enables among them, loses
  as much (design review MR-4). Hold repair in the global route stage
  takes it, and the routed design keeps the 10 ps margin. The repeater
  ECO times hold at FF after its changes and repairs what they break.
- Power and drop. The shorter read wires save about 5 pF of switched
  capacitance, some 0.4 mW at the workload's activity, and the clock
  wires add about 0.1 mW at full rate. Each macro's supply pins are M4
  bars over its whole height, and its M5 to M7 straps cover the whole
  macro, so the static drop is expected within 0.1% of 2.3's (VDD
  1.47%, VSS 1.49%).

Rows in the pair channels could take repeaters or a tie cell beside the
foot pins. They would need a narrower halo inside the channel, and the
turned row needs none for its expected runs, so this plan does not use
them.

Measured
~~~~~~~~

Ten layouts of the turned row were built (runs/macro_row.rst). The
turned row takes the read pins off the list of runs over 40 um, as
planned. On the routed layout T4 (pairs turned, queue write pins with a
mouth repeater, one mask tie a macro) 12 nets ran over 40 um, against
84 on 2.3. Its clock pins lay 34.2 to 54.8 ps after the registers' mean
at SS, with 55.2 ps of slew at the typical corner, so the ECO's rule and
not a new structure would have taken the latest into the window. The
global route kept no overflow once the M6 cut was dropped (T2) and the
mask ties were held from the repair (T4).

The detailed route did not keep the bus nets on their layers. After its
first pass 368 to 704 bus nets had wires off their planned layers away
from a pin, against 217 on 2.3's layout B12, and the reroute rounds took
them down a few percent a round where B12's reached none in nine. On T4
the last database had 336 such nets, 262 of them within x 80 to 100 um
and y 30 to 60 um, above pool pair 3 and at the crossing (162 beat
slices, 95 header enqueue bits and 67 pool read-out bits), nearly all as
short M3 jogs. Closing the gaps between all pairs (T7), only between the
queue pairs (T8) or none (T9), and turning only the queue pairs (T10,
186 after five rounds, then 212 after twelve) all ended the same way,
while 2.3's flow on the same machine reached 2 by its eighth round. The
cause was not found. The turned row loads the band above pool pair 3 and
queue pair 0 more than the upright one, where 2.3 ran some of that
traffic over the row.

Layers
------

East-west wires use M4 and M6, north-south wires M5 and M7. Over a macro
only M5 to M7 are free, since the macros block M1 to M4, and no run over
a macro is longer than 40 um without a repeater. This bound follows the
wire planning with bounded over-the-block wires of "New Strategies for
High-Performance VLSI Physical Design" (Chapter 3). The pool and queue
buses reach their pins in the 5.0 um pair channels. The released layouts
do not keep this bound: ``make check_macro_runs`` finds 798 nets of the
compact layout that run further over the macro row, mostly along M6, up
to 126 um, and 196 on R11 (design review CR-1).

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
under 100 ps (10% of the period) and to keep runs over macros short.
Releases 2.1 and 2.2 placed BUFx4 of the LVT library every 150 um on the
pool read-out, by the table below, which gives the length that BUFx4, and
BUFx8 driving another BUFx8, reach within 100 ps from a 60 ps input
transition, and the far-end transition of a 150 um piece driven by BUFx4,
by the method under Delay estimate on the platform's layer table. The
rest of this section up to the repeater stage records that design and its
trials. The present chains, BUFx8 at the extracted figures, are given in
section Closure of the bus rules.

===== =============== =============== =====================
Layer BUFx4 reach     BUFx8 reach     BUFx4 over 150 um
===== =============== =============== =====================
M4    121 um          139 um          135 ps
M5    131 um          150 um          120 ps
M6    148 um          183 um          102 ps
M7    167 um          198 um          88 ps
===== =============== =============== =====================

The Buses table spaces BUFx4 repeaters at most 150 um apart, as at
1,176 ps, where BUFx4 held 118 ps at that spacing. By the table above
150 um lies within reach on M7 alone, and the routed pieces fall further
short. ``check_bus_plan_routed`` measures the far-end transition of every
piece that the planned repeater drives, at the slow corner on extracted
wires, and gives each piece the layer that carries most of its wire. On
layout F9 it finds 119 such pieces, the 118 repeaters of the pool
read-out and one BUFx4 that the repair put on the tracker bus, and 100 of
them end over 100 ps.

===== ====== ========== =========== ===========================
Layer Pieces Worst (ps) Over 100 ps Other own nets, worst (ps)
===== ====== ========== =========== ===========================
M4    5      171        5           231
M5    0      \-         0           202
M6    114    183        95          238
M7    0      \-         0           224
===== ====== ========== =========== ===========================

The pieces run 79 to 142 um of wire from their repeater to the data
buffer. Three things make them slower than the estimate under Delay
estimate. A piece reaches M6 over M4 and M5 with its vias, and
extraction gives the 113 pieces that lie mostly on M6 a median of
20.8 ohm/um and 0.218 fF/um, where the layer table gives 11.9 ohm/um and
0.176 fF/um. Its far end carries three data buffer flops and a select
gate. Its repeater takes its input from placement's repair cells, whose
pieces end at up to 143 ps where the table assumes 60 ps. Priced on the global routes with the
layer table, the same pieces end at a median of 0.90 times their
extracted figure. M5 and M7 carry no repeater piece, because the stage
stands a bit's one repeater halfway along its route, north-south first,
and the pool read-out runs further east-west than north-south. The other own nets, driven by registers and repair cells,
are held to 320 ps (section Closure of the bus rules).

Four changes were tried on copies of F9's flow from its placed design,
through the repeater stage, the clock tree and the global route at four
threads. Unchanged, the copy rebuilt F9's global route byte for byte. A
trial version of the repeater stage counted a piece's east-west run at
1.5 or 2 times its length, so that a piece could run 100 um or 75 um
east-west, on M4 and M6, and 150 um north-south. At global route a piece
takes the layer that holds most of its route guides.

===================== ========= ============ ======== ============ ============ =========
Trial                 Repeaters Setup, hold  Overflow Pieces M4,   Routed       Bus nets
                                at global             M6 at global pieces M4,   off their
                                route (ps)            route (ps)   M6 (ps)      layers
===================== ========= ============ ======== ============ ============ =========
F9, BUFx4, 150 um     118       +68.5, +10.4 0        172, 153     171, 183     0
X1, BUFx4, 100 um e-w 375       +61.2, +10.5 0        117, 97      183, 149     224
X2, BUFx4, 75 um e-w  711       +71.6, +10.1 0        124, 97      not routed
X3, BUFx8, 150 um     118       +63.3, +10.1 0        96, 86       not routed   169 (F8)
X4, BUFx8, 100 um e-w 375       +56.8, +10.2 0        98, 88       132, 129     192
===================== ========= ============ ======== ============ ============ =========

Every global route closed without overflow, where BUFx4 every 130 um
(placement F6) had overflowed by one track on M5 above queue pair 0. X3
is the setting of layout F8, whose detailed route left 169 bus nets off
their planned layers. X1 and X4 were routed, and their reroute rounds
left 224 and 192, where F9 left none. No trial holds 100 ps on M4 and M6 with the bus nets on their
layers, so the flow keeps BUFx4 every 150 um and the bound stands open in
tb/pending. The transition stays within the limits of Liberty and of the
constraints, which sign-off checks on every net. The runs are recorded
in the speed grade runs (section Repeaters and far-end transition).

The repeater stage of the flow (``flow/7_repeaters.tcl``) looks at
every own net of a bus on the placed design, a net that carries a bit
from its start pin or to its end pin through buffers and inverters alone.
Where the farthest load lies more than the spacing from the driver, with
east-west runs counted at the ratio of the two spacings, it places
repeaters of the table's cell along the route to that load, north-south
first (east-west first towards a macro write pin), one every spacing or
less, hangs each load on the nearest point of the chain, and marks the
repeaters so that later repair neither sizes, removes nor moves them. A
macro read pin's chain starts at its channel's mouth (section Closure of
the bus rules).

In release 2.2 placement's timing repair ran before the stage and
buffered most long bits first (118 of the 366 repeaters of F9's pool
read-out were the stage's), and the Buses table counted what the long
bits took from either. Placement now leaves the chained buses to the
stage. The check holds the planned cells between a bus's own nets to the
table. A bit is a driver that is no buffer or inverter, with the loads
that its own nets reach through buffers and inverters. It asks for the
repeaters that the stage's rule gives it towards its farthest load. On
the way to that load the planned cells, other buffers and inverters,
each inverter counted as one, must number at least what the bit asks
(section Closure of the bus rules). The check also counts the planned
cells and other buffers on the way, an inverter pair as one, up to what
the bit asks, and what other buffers give is held to the repair figure.

``make bus_repeater_estimate`` gives the same count on the floorplan
database (``3_macros.odb``), before any placement. Pins and macros stand
where the floorplan puts them. Station registers are placed in their
boxes as global placement places them (``flow/stations.tcl``), and the
beat selects stand at the centre of the fences that global placement
draws over their pool pairs (``flow/selects.tcl``). Any other register
stands at the centre of its unit's area in the Floorplan section. The
data buffer of the pool read-out thus stands at x 163.5 um, y 63.6 um. A
logic cell stands halfway between the mean position of the cells that
drive it and that of the cells that it drives, found through other logic
over nets of 16 pins or fewer, or over wider nets where these find none.
The estimate places the mouth repeaters, and the chains' points out of
the crossing and the fences, as the stage does. On the floorplan of
release 2.3 it gives 553 repeaters on the header enqueue, 551 on the beat
slices and 1,216 on the pool read-out, and none elsewhere, and the Buses
table plans these counts. With the former rule, BUFx4 every 150 um, it
gave 52, 39 and 384 on release 2.2's floorplan and 11, 38 and 384 on
F9's; the table below and its tolerances belong to that rule.

Each layout below was estimated on its own floorplan database with the
Buses and Stations tables of its release. The bus plan of release 1.1
places its units in words, so the areas of R11 were taken from that text,
and its queues, head buffers and arbiter, which it places "west of the
queue column", were walked as logic. The counts of the routed layouts
are those of ``check_bus_plan_routed``.

========================= ======== ====== ======== ====== ======== ======
Bus                       Estimate Routed Estimate Routed Estimate Routed
                          R11      R11    C6       C6     F9       F9
========================= ======== ====== ======== ====== ======== ======
header enqueue            112      112    28       45     11       58
beat slices               150      95     38       11     38       33
pool read-out             352      206    384      369    384      366
tracker ready and grant   2        0      0        0      0        0
granted header            0        1      0        0      0        0
line to flit              0        1      0        0      0        0
every other bus           0        0      0        0      0        0
========================= ======== ====== ======== ====== ======== ======

The placed designs give the same counts, but for F9 with 61, 12 and 352.
On R11, C6 and F9 the planned cells took 35, 113 and 118 of the pool
read-out's repeaters, and placement's repair the rest. A long bit that
takes no repeater is reported. On the routed layouts this happened on
the pool read-out alone, to 1 of 370 long bits on C6 and to 13 of 379 on
F9, where the placed design had 1 of 353.

The tolerance of each bus covers the largest error of the estimate
against the routed or placed count of R11, C6 and F9, rounded up to 5
cells or 5% with one such step to spare.

========================= ==== =================================== =========
Bus                       Plan Largest error of the estimate       Tolerance
========================= ==== =================================== =========
header enqueue            52   +50 (F9 placed, 61 against 11)      55
beat slices               39   -55 (R11 routed, 95 against 150)    60
pool read-out             384  -8.3% (F9 placed, 352 against 384)  15%
========================= ==== =================================== =========

The other buses keep 3 cells. R11 is left out of the pool read-out's
bound, because its plan gives the packer no box and the estimate stands
its data buffer where the text puts it, which gives 146 repeaters (41%)
more on the pool read-out than the layout took. On layout W6 the header
enqueue takes 108 repeaters routed, one over its bound of 0 to 107, so
the bus plan check of release 2.2 failed there;
the beat slices take 30 (0 to 99) and the pool read-out 392 (327 to
441). On the header enqueue and the beat slices
the estimate misses by more than the count itself. It stands the queues'
write selects halfway between the port registers and the queue files,
where placement puts them near the files, and the beat selects at their
fence's centre, where placement spreads them over the fence. On F9 and
its floorplan, 66 to 114 bits of each bus lie within 25 um below the
spacing, and most long bits within 25 um above it, so a small move takes
many of them across. Their tolerances pass 0 to 107 and 0 to 99
repeaters, which held the two buses only loosely in release 2.2. Under
the present rule the estimate and the planned cells of the trial layouts
of release 2.3 with the released spacings compare as follows (B4 without
the crossing keep-out and fence lift, B12 the released flow before and
after the repeater ECO).

========================= ======== ========= ========= ========== =========
Bus                       Estimate B4 placed B12       B12 routed Tolerance
                                             placed    with ECO
========================= ======== ========= ========= ========== =========
header enqueue            553      390       398       410        35%
beat slices               551      469       463       481        25%
pool read-out             1,216    1,189     1,085     1,093      20%
queue heads               0        244       207       207        250
========================= ======== ========= ========= ========== =========

The target writes ``repeater_estimate.txt`` to
``build/busplan`` and fails for a bus without own nets, for a floorplan
whose macros are not all placed and for a count in the Buses table that
differs from the estimate. ``make bus_repeater_estimate_bad`` shows it
failing on a small floorplan, for a bus that the floorplan lacks and for
a count that differs.

Closure of the bus rules
------------------------

Layout W6 of release 2.2 failed three rules of this plan. Its header
enqueue took 108 repeaters on its long bits, every one a repair buffer and
none a planned cell. Of the 111 pieces that the planned BUFx4 drove on the
pool read-out, 79 ended over 100 ps, up to 198 ps. And 562 nets ran more
than 40 um over the macro row without a repeater, up to 113.3 um. This
section gives the cause of each on W6 and what the flow does about it.
The figures of W6 are in ``runs/bus_closure`` (each file names its
generator), and the layouts that tried each change are in the bus closure
runs (runs/bus_closure.rst).

Repeaters held to the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven global placement keeps the buffers of its own repair,
6,017 cells on W6. It had cut most long bus bits before the repeater stage
saw them, so the stage found no own net of the header enqueue or beat
slices over 150 um and placed its 111 cells on the pool read-out alone.
The Buses table's 52 for the header enqueue was an estimate of what that
repair would do.

Global placement now holds the own nets of the header enqueue, beat
slices, pool read-out and queue heads out of its repair (they are marked
don't-touch for the placement and released after it). The repeater stage
finds each long bit whole and places its chain. Its cells are fixed once
legalized, since the clock tree stage's repair places the design again
and moved 800 of them by more than 25 um on the first layout (review
BC-1). The check holds every planned cell between a bus's own nets to the
planned count. The repeaters that long bits take from other buffers and
inverter pairs, where the planned cells fall short, are held to the repair
figure of the Repeaters column.

The planned counts are those of the estimate on the floorplan (section
Repeaters), which places the chains and mouths as the stage does. The
tolerances are its largest error on the placed and routed trial layouts
of this release (-28% on the header enqueue, whose write selects it stands
halfway between the port registers and the files, -16% on the beat slices
and -11% on the pool read-out), rounded up to 5% with one step to spare.
The estimate stands each queue's head buffers at the centre of the
queue's area, over its pair, where no mouth repeater is asked, while
placement spreads them up to 60 um along the band, so the queue heads took
207 to 262 mouth repeaters on those layouts against an estimate of 0.
Their tolerance of 250 cells holds them only loosely. The repair figures
cover what repair gave the long bits on layouts B8 and B12 (at most 38 on
a chained bus and 5 on the line to flit) with a step to spare.

A long bit can take fewer planned cells and repair pairs than its length
asks and still be chained as the stage means. The stage chains every own
net from its own driver, and an inverter on a bit's way drives an own net
of its own. On the header enqueue this is the inverter that synthesis
puts after the port register's QN output, which placement often stands
partway along the route. The stage then chains the register's net and the
inverter's net apart, and each part can lie under a multiple of the
spacing where the whole lies over one. Release 2.3 had 10 such bits on the
header enqueue, up to 191 um, which the check of that release reported as
short, because it counted a lone inverter as no repeater.

The check therefore counts every planned cell, other buffer and inverter
on the way to a long bit's farthest load as one stage, and fails a bit
whose stages number fewer than the stage's rule asks of the bit as a
whole. The parts of a chain cut at its buffers and inverters are
together at least as long as the whole, and rounding each part up to
whole spacings never gives fewer than rounding the whole, so a bit that
the stage leaves complete keeps its count, and a cell that later repair
adds only adds a stage. A bit still falls short where a later stage
moves its driver or loads after the chain was placed. The spacing is
there to hold the far end of each piece within 100 ps, so a bit may take
one stage fewer than its rule asks where every net on its way to the
farthest load ends within that bound at the slow corner. The check
counts such bits in its report and fails every other short bit. The repair figure counts inverters in pairs as before,
since only a pair can stand in for a planned cell.

Release 2.4's layout left five long bits short in this way, four of them
beyond the allowance. The reset ECO stage, which places release 2.5's
reset fix on that layout, gives each long bit whose way holds fewer
stages than the rule asks one repeater of its bus's cell halfway along
the longest piece of its way, and moves the loads of that piece that lie
nearer to the repeater than to the piece's driver onto it; the new nets
take their bus's layers before they are routed.

Far-end transition
~~~~~~~~~~~~~~~~~~

The routed pieces of W6 take 20.6 ohm/um on M6 against the layer table's
11.9. Detours add 5% (median 1.05). The router zig-zags the east-west runs
between M6 and M4 through short M5 and M7 jogs, so a piece that lies
mostly on M6 has 20% of its length on M4, and a median of 60 vias, 5.7
every 10 um. Of the resistance of the M6 pieces, 66% lies in wire and 33%
in vias. Single extracted test wires of 100 um give 18.0, 19.0, 11.9 and
12.5 ohm/um on M4 to M7, so the table is right for M5 to M7 and
pessimistic on M4. The pieces' capacitance is 0.217 to 0.228 fF/um with
both neighbours routed, against 0.176 in the table. The far end carries
three data buffer flops and one gate within 9 um, which is not the cause.

The Delay estimate section now takes the extracted figures with the vias
at W6's density. At those figures BUFx4 reaches 85 to 93 um on any layer
within 100 ps at the data buffer's load, and BUFx8 103 to 116 um. BUFx12f
gains almost nothing on BUFx8, since the wire sets the limit. The header
enqueue, beat slices and pool read-out take BUFx8 every 75 um east-west,
at M4's reach of 92 um less the detour, and every 90 um north-south. The
stage counts a route's east-west run at the ratio of the two spacings.

A piece can still run longer than its spacing. Its loads hang on the
nearest point of the chain, a point moved out of the crossing or a fence
(below) lengthens the next piece, and the repair on extracted wires after
fill reroutes some nets with more vias. A scripted ECO stage on the filled
layout (``flow/12_repeater_eco.tcl``) therefore reads the wires as the
bus plan check extracts them, with the layer table's via resistance, and
gives every piece that ends over 95 ps another repeater of its cell
halfway to its slowest load. Only the new repeaters are placed, the
changed nets are routed on their bus's layers, and the reroute rounds of
the detailed route stage follow. The stage times hold at the fast corner
on the same extracted wires before and after its edits. Every end under
the routed margin of 10 ps then takes hold cells from the flow's repair,
placed without moving any other cell, and the stage stops if hold is
still under the margin. The resized tree buffers stay, since the clock
window needs them and the links that they speed up, scan shifts among
them, have setup to spare. Its summary gives hold before and after the
edits and after the repair.

The other own nets, which a register, a macro read pin, a netlist cell or
a repair cell drives, are bounded by the maximum transition that the
repair holds on every net. The slow corner's cell libraries give every
pin a max_transition of 320 ps and the constraints set no limit of their
own. The repair of the clock tree and global route stages
(``repair_design``) keeps every net within that limit with no margin, and
sign-off checks it on every net. The check holds every other own net to
320 ps at each of its loads, at the slow corner on extracted wires. The
register files' library bounds their read pins at 227 ps and gives the
write pins no limit, so the timer bounds a net that ends on write pins
only at its driver. The check holds such a load to the same 320 ps.

Runs over the macro row
~~~~~~~~~~~~~~~~~~~~~~~

A run along the row starts at a macro pin deep in a pair's channel and
ends at a cell far along the row. On W6 these were the first loads of
341 pool read pins (a median 75.6 um east), the head buffers of 114 queue
read pins, 83 header enqueue bits from the write selects, which placement
put together above queue pairs 0 and 1, to the write pins of queue pairs
2 and 3, and 24 pool address and enable nets, which reach all four pool
pairs. M6 over the macros is nearly free, so the router takes these runs
there.

- A macro read pin whose loads lie more than 10 um beyond its pair takes
  its first planned repeater at the mouth of the channel, 1 um above the
  halo, inside the pool pair's select fence or just above the queue pair.
- A net that reaches the macro pins of more than one pair (the pool's
  addresses and enables) takes a BUFx4 at the mouth of each pair for that
  pair's pins, so that its trunk lies in the band.
- A chain whose farthest load is a macro write pin runs east-west first,
  above the row, and drops into the pair's channel last.

The band above queue pair 0 is held to 40% cell density up to 30 um above
the halo during global placement, and no chain point stands in it up to
31 um above the macros: a point there moves along its leg to the band's
nearer side. A chain point that falls in a pool select fence, where the
legalizer would push the cells into lines at its edges, moves north of
the fence, at one of six heights 2 um apart by net (review BC-2).

The runs of the header enqueue to queue pairs 2 and 3 stay. The turned
row of section Macro row took them and the read pins' climbs off the
row, but left the bus nets off their layers. The first
version of this plan fenced each queue's write selects over its own pair,
which took all 492 header bits four times into one band and left the
detailed route unable to keep the bus nets on their layers (review BC-2).
A mouth repeater on the queue write pins driven from beyond their pair,
and on every read pin, overflowed the global route at the pool channels'
mouths. A 90% cut of M6 over the row overflowed it at the pin escapes,
since a pin on the channel's M4 reaches the band over the macro beside
it. The runs over 40 um are open in tb/pending.

Cost
~~~~

On layout B12 the repeater stage placed 398 BUFx8 on the header enqueue,
463 on the beat slices and 1,085 on the pool read-out (479 of them at a
mouth), 207 BUFx4 at the mouths of the queue heads and 141 row buffers on
43 address and enable nets, and the ECO added 38 BUFx8. The global route
used 35.7% of the resources with no overflow, against 35.5% on W6, at
setup +64.4 ps and hold +10.1 ps (W6: +66.1 ps and +9.1 ps).

Delay estimate
--------------

Resistance and capacitance per micron are those that extraction gives the
routed pieces of layout W6, vias included at their density there
(section Closure of the bus rules), and the pitches those of the
technology LEF. The platform's layer RC table (setRC.tcl) is given
beside them. It leaves out the vias, which take a third of a piece's
resistance where the router moves between M4 and M6.

===== ========= ============== ============== ============== ==============
Layer Pitch     r, table       c, table       r, extracted   c, extracted
                (ohm/um)       (fF/um)        (ohm/um)       (fF/um)
===== ========= ============== ============== ============== ==============
M4    48 nm     20.3           0.189          24.8           0.217
M5    48 nm     19.3           0.172          25.8           0.210
M6    64 nm     11.9           0.176          18.7           0.228
M7    64 nm     12.5           0.147          19.3           0.220
===== ========= ============== ============== ============== ==============

The extracted M5 and M7 figures are scaled from test wires as M4 and M6
are, since the pieces of W6 carry too little wire on those layers to fit
them.

Each piece of length l between two buffers is a distributed line with
delay 0.38 r c l\ :sup:`2` + 0.69 r l C\ :sub:`in`, where C\ :sub:`in` is
the next buffer's input capacitance (0.53 fF for BUFx4). The driving
buffer's delay and output transition are read from the SS tables of
BUFx4_ASAP7_75t_L (the worse of rise and fall) at its input transition
and at the load c l + C\ :sub:`in`. The transition at the far end is the
root of the sum of squares of the buffer's output transition and 2.2
times the line's Elmore delay. Cell and wire delays are derated by 5%, as
in the constraints, and transitions are not, so the reach does not
depend on the derate.

For example, a 150 um piece on M6 has R = 1.78 kOhm and C = 26.4 fF. Its
wire delay is 0.38 x 1.78 x 26.4 + 0.69 x 1.78 x 0.53 = 18.5 ps, and BUFx4
drives it in 73.8 ps from a 60 ps input transition. The far-end transition
is 102 ps. The static timer, on the same line cut into 2 um sections
(``scripts/busplan/reach_table.tcl``), gives that piece 114.8 ps, and
reaches about 10% shorter than this arithmetic on every layer. The reach
figures of section Closure of the bus rules are the timer's.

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
1,000 ps period. The two pin segments are held to their port budgets
instead (410 ps inside the block for the channels and 470 ps for the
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
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3), repair 3
     - 38
     - of 410 ps
   * - header enqueue
     - 4 x 123
     - port registers to queue macros
     - 280
     - queue macro
     - M4, M5, M6, M7
     - BUFx8_ASAP7_75t_L every 75 um east-west and 90 um north-south, 553 (35%), repair 55
     - 174
     - 17.4%
   * - beat slices
     - 4 x 256
     - port registers to pool pairs
     - 226
     - pool macro
     - M4, M5, M6, M7
     - BUFx8_ASAP7_75t_L every 75 um east-west and 90 um north-south, 551 (25%), repair 55
     - 166
     - 16.6%
   * - pool read-out
     - 512
     - pool pairs to packer
     - 251
     - data buffer, or the flit register when the buffer is empty
     - M4, M5, M6, M7
     - BUFx8_ASAP7_75t_L every 75 um east-west and 90 um north-south, 1,216 (20%), repair 122
     - 141
     - 14.1%
   * - tracker ready and grant
     - 4 x 38
     - trackers to arbiter and back
     - 187
     - grant register, tracker row
     - M4, M5, M6
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3), repair 3
     - 138
     - 13.8%
   * - queue heads
     - 4 x 128
     - queue macros to head buffers
     - 91
     - head buffer
     - M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (250), repair 3
     - 59
     - 5.9%
   * - granted header
     - 128
     - grant register to packer
     - 30
     - flit register
     - M2, M3, M4, M5
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3), repair 10
     - 42
     - 4.2%
   * - line to flit
     - 512
     - data buffer to flit register
     - 50
     - flit register
     - M2, M3, M4, M5
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3), repair 10
     - 50
     - 5.0%
   * - flit
     - 522
     - flit register to pins
     - 13
     - (link)
     - M2, M3, M4, M5, M6, M7
     - BUFx4_ASAP7_75t_L every 150 um, 0 (3), repair 3
     - 36
     - of 470 ps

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
the top 33 um of the core, whose north edge lies at y = 107.46 um, and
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
(600 ps), and the two pin segments to their port budgets. Lengths are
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
- Repeaters. The planned cells between the bus's own nets are counted
  and held to the planned count within its tolerance. On each long bit
  the planned cells, other buffers and inverters on the way to its
  farthest load, each counted as one, must number at least what the
  stage's spacing asks of the bit, or one fewer where every net of the
  bit on that way ends within 100 ps. The other buffers and inverter pairs
  that stand in for planned cells there are held to the plan's repair
  figure (Repeaters above). The report also gives the long bits that
  reach their count only with a lone inverter counted, and the other
  buffers and inverters on own nets, neither with a limit.
- Far-end transition. Every piece that the planned repeater drives must
  end within 10% of the period, 100 ps, at each of its loads, at the
  slow corner. Every other own net must end within the slow corner's
  max_transition, 320 ps, at each of its loads. The report gives the
  pieces and the other own nets of each layer, their worst and how many
  are over. The placed design has no routed wires, and this rule is
  skipped there as the layer rule is.
- Stations. Every register of a station must lie inside its box. The
  report gives the number outside and the greatest distance from the box.

The make include ``scripts/checks.mk`` holds the targets.
``check_bus_plan`` checks the placed design with parasitics estimated from
placement, and ``check_bus_plan_routed`` checks the routed design with
extracted parasitics. Both write their report to ``build/busplan``.
``check_bus_plan_bad`` shows the check failing on small layouts, each for
its own reason: a tightened limit, a wire on M8 far from its pins, a
register inserted before the queue macro, a bus that is not there, a
long bit without its repeater, a bit of 385 um that takes one repeater
where the spacing asks two, a transition bound tightened to 60 ps, a
port register's net of 155 um driven by the smallest flop, which ends
at 393 ps, and a port register outside its box.

The figures below are from the released compact layout (run C6, core
191.646 x 106.380 um), checked by the bus plan check on its routed DEF
with extracted parasitics in 147 s on four threads, against release 2.0's
period of 1,176 ps and its port budgets of 551 ps and 611 ps. Every rule
passes on every bus. The repeater counts of this table and of F9's
below are those of the planned cell between own nets, which the check
held to the plan before it counted the long bits. On R11 the worst
segment was 561 ps (47.7%, tracker ready and grant).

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
     - 40, 22
     - 100.0%
     - 0.0
     - 0 (0)
     - 3,329
     - 204
     - of 551 ps
   * - header enqueue
     - 290, 219
     - 99.3%
     - 0.9
     - 7 (8)
     - 1,182
     - 595
     - 50.6%
   * - beat slices
     - 208, 148
     - 99.7%
     - 0.2
     - 0 (0)
     - 2,088
     - 412
     - 35.0%
   * - pool read-out
     - 254, 182
     - 99.9%
     - 0.2
     - 113 (384)
     - 1,168
     - 268
     - 22.8%
   * - tracker ready and grant
     - 222, 122
     - 98.3%
     - 0.8
     - 0 (0)
     - 214
     - 462
     - 39.3%
   * - queue heads
     - 118, 61
     - 99.9%
     - 0.1
     - 0 (0)
     - 0
     - 34
     - 2.9%
   * - granted header
     - 108, 49
     - 100.0%
     - 0.0
     - 0 (0)
     - 121
     - 174
     - 14.8%
   * - line to flit
     - 88, 38
     - 100.0%
     - 0.0
     - 0 (0)
     - 8
     - 118
     - 10.0%
   * - flit
     - 130, 13
     - 100.0%
     - 0.0
     - 0 (0)
     - 1,046
     - 171
     - of 611 ps

Every station register lies inside its box (2,832 channel registers and
521 flit registers). The worst segment is on the header enqueue, at
595 ps or 50.6% of the period, from the channel 1 port register's
header bit 2 to queue 3's first register file, over 236 um. Every wire
off a bus's planned layers lies within 0.9 um of a pin of its net, on M2
or M3. The detailed route stage routes again every bus net with a wire
that strays further, for up to six rounds (91, 17, 4, 2, 2 and 1 nets on
C6, none after the sixth).

On layout F9 of release 2.1, checked in run S16 against the period of
1,000 ps, every rule passes on every bus as well. The repeater stage
placed 118 BUFx4 on the pool read-out and none elsewhere, and every
wire off a bus's planned layers lies within 1.0 um of a pin.

========================= =========== ======== ========== ============
Bus                       Worst (ps)  Share    Repeaters  Limit (ps)
========================= =========== ======== ========== ============
channel headers and beats 179         17.9%    0          410
header enqueue            523         52.3%    0          600
beat slices               438         43.8%    0          600
pool read-out             269         26.9%    118        600
tracker ready and grant   385         38.5%    1          600
queue heads               44          4.4%     0          600
granted header            226         22.6%    0          600
line to flit              118         11.8%    0          600
flit                      129         12.9%    0          470
========================= =========== ======== ========== ============

On the layout of release 2.3, checked in runs S22 and S24 with the same
figures, every rule passes on every bus. The repeater stage and the
repeater ECO placed the planned cells below; "others" are placement's
buffers and inverter pairs on the long bits, against the repair figure.

========================= =========== ======== ================ ============= ===========
Bus                       Worst (ps)  Share    Repeaters (plan) Others (max)  Far end (ps)
========================= =========== ======== ================ ============= ===========
channel headers and beats 173         17.3%    0 (0 to 3)       0 (3)         none
header enqueue            458         45.8%    410 (360 to 746) 30 (55)       98
beat slices               334         33.4%    481 (414 to 688) 38 (55)       96
pool read-out             222         22.2%    1,093 (973 to    0 (122)       97
                                               1,459)
tracker ready and grant   398         39.8%    0 (0 to 3)       0 (3)         none
queue heads               67          6.7%     207 (0 to 250)   0 (3)         82
granted header            294         29.4%    0 (0 to 3)       0 (10)        none
line to flit              148         14.8%    0 (0 to 3)       5 (10)        none
flit                      118         11.8%    0 (0 to 3)       0 (3)         none
========================= =========== ======== ================ ============= ===========

The far-end column is the worst planned piece at the slow corner. The
other own nets end at up to 254 ps, within their bound of 320 ps, and
2,671 of them over 100 ps (runs/signoff_s21_s25.rst). These runs used the
check of that release, which counted an inverter pair as one stage and
reported 10 long bits of the header enqueue, 2 of the beat slices and 2
of the pool read-out as short without failing them. The present rules
have not been run on that layout.

On the layout of release 2.6 (release 2.4's layout with the reset ECO,
layout N6, ``make check_bus_plan_routed`` before run S31) every rule
passes on every bus, under the present rules. The planned cells are 411
on the header enqueue, 483 on the beat slices, 1,095 on the pool
read-out and 207 on the queue heads (release 2.4: 410, 481, 1,093 and
207; the five repeaters of the reset ECO account for the difference);
every long bit takes the stages that its rule asks; 98.4 to 100% of each
bus's wire lies on its planned layers, and the rest within 0.5 um of a
pin; the worst planned piece ends at 97 ps, the other own nets at up to
254 ps; and the worst segment is 457 ps (45.7%) on the header enqueue.
Release 2.4's layout failed only on four long bits short of the
spacing, and release 2.5's (K5) left 298 bus nets with wires off their
layers and 8 pieces over 100 ps.

Estimate and routed figure
--------------------------

The first estimate (Delay estimate above) treats a bus bit as one wire
between two buffers. In the layout most bus bits also feed compare, hash
and select logic through trees of weak buffers and inverters, and the two
stages after placement change these trees. The clock tree stage puts
HB4xp67 on every input and BUFx3 on every output, and its repair sizes
every cell for slack and area. On R11 it sized up 89% of the inverters on
bus nets whose output transition on the placed design lay between 180 and
260 ps. It also changed the delay cell of flit_ready to HB1xp67, because
flit_ready reaches the enables of the packer's clock gates, which the tree
clocks about 145 ps ahead of the registers. After global routing the paths
from the arbiter into tracker 1 fell under the setup margin (23 ps against
60 ps), and the repair of the global route stage rebuilt the fan-out of
grant_new, which delayed 133 tracker end pins by more than 60 ps. Both
stages add hold buffers where the tree's clock arrivals need them. At the
fast corner the port registers lie within 9 ps of the mean arrival and the
register file clock pins 3 to 20 ps after it. The outcome of the repair
cannot be told from the placed design, and small differences in its input
move the worst segment of a bus by 100 ps or more.

The bus estimate therefore takes the placed design through both stages.
``make bus_estimate`` runs ``flow/8_cts.tcl`` and
``flow/9_global_route.tcl`` on the placed design of ``FLOW_BUILD``, with
the settings of ``flow/settings.tcl``, in the folder ``estimate_flow``
under ``BUSPLAN_BUILD``, and so predicts the congestion of the global
route too. The stages give the same design for any thread count, so the
estimate rebuilds a layout's global route stage exactly when it runs with
the settings that the layout was built with. A layout built with other
settings must be estimated with its own. ``scripts/busplan/estimate.tcl``
then times the buses on the design that the global route stage leaves.
Every segment is measured as the bus plan check measures it, from the
same start pins to the same end pins (``scripts/busplan/buses.tcl``), as
the sum of net delays and buffer and inverter delays at the slow corner
with the constraints' derates. Wires are priced on their global routes
with the platform's layer and via RC (``setRC.tcl``), which counts their
detours and vias. The estimate leaves out detailed routing, extraction and
the repair on extracted wires, which changed no cell on the layouts below.
It is thus a prediction before detailed routing, not before all routing.

The report gives the worst segment of every bus with its path. Each cell
that the stages added or resized is marked, and the delay of the added
cells on the path is given.

The estimate must come within the bound below of the routed and extracted
figure on every bus, whichever of the two is larger. The estimate is meant
for placing the buses against the 600 ps limit when the outline or the
clock changes, and a bus estimated under 520 ps then stays under the limit
when routed. Below 267 ps the bound is 40 ps instead, about one stage of
the weak inverter trees.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bound
     - Value
   * - relative error (%)
     - 15
   * - absolute error (ps)
     - 40

The table gives the worst segment of every bus in ps, on R11, on the
released compact layout (run C6) and, as a prediction, on layout F2, the
second placement at 1,000 ps. The placed column is the former estimate,
which added the port buffers and a hold allowance to the placed design
and priced its wires by placement. It missed its bound on five buses of
R11 and on seven of the first compact layout C1. The routed figures are
those of ``check_bus_plan_routed``, and each error is given with its
bound.

========================= ====== ======== ====== ======== ======== ====== ======== ========
Bus                       Placed Estimate Routed Error    Estimate Routed Error    Estimate
                          R11    R11      R11    R11      C6       C6     C6       E21, F2
========================= ====== ======== ====== ======== ======== ====== ======== ========
channel headers and beats 211    193      202    -9/40    203      204    -1/40    183
header enqueue            483    518      495    +23/74   571      595    -24/89   471
beat slices               358    349      366    -17/55   400      412    -12/62   391
pool read-out             472    367      364    +3/55    266      268    -2/40    357
tracker ready and grant   457    577      561    +16/84   464      462    +2/69    374
queue heads               32     44       50     -6/40    33       34     -1/40    27
granted header            436    345      316    +29/47   176      174    +2/40    231
line to flit              271    191      200    -9/40    120      118    +2/40    151
flit                      251    219      185    +34/40   172      171    +1/40    106
========================= ====== ======== ====== ======== ======== ====== ======== ========

The estimate comes within its bound on every bus of both layouts. The
closest is the flit of R11, whose short wires around the packer the
global routes price higher than extraction does. On C6 the estimate's
global route used 34.9% of the routing resources with no overflow, as the
flow's own global route did.

Estimate E21 took F2's placed design through the clock tree and global
route stages on four threads, with the settings that F2 was built with
(M8 and M9 straps every 5.4 um), and gave the figures of F2's own stages
(setup +50.8 ps and hold +10.2 ps after global routing, 34.72% of the
routing resources and no overflow). Every bus comes within its limit at
1,000 ps by more than its bound, so each should stay within it when
routed. The header enqueue is the closest, 129 ps under the 600 ps limit
and 58 ps under it at its bound of 15% (542 ps).

========================= ========== ========== ===========
Bus                       E21 (ps)   Limit (ps) Margin (ps)
========================= ========== ========== ===========
channel headers and beats 183        410        227
header enqueue            471        600        129
beat slices               391        600        209
pool read-out             357        600        243
tracker ready and grant   374        600        226
queue heads               27         600        573
granted header            231        600        369
line to flit              151        600        449
flit                      106        470        364
========================= ========== ========== ===========

``make bus_estimate`` writes ``estimate.txt`` to ``BUSPLAN_BUILD`` in
about one minute on four threads, and keeps the databases and reports of
both stages in ``estimate_flow``. It fails when a stage stops or a bus
gets no figure. ``make bus_estimate_compare`` holds that report to
``routed.rpt`` of ``check_bus_plan_routed`` for the same layout. It fails
for a bus outside the bound, for a bus that either report lacks and for
reports of two different layouts. ``make bus_estimate_bad`` shows these
failures on the small layout of the check's cases, which has no rows,
scan chains or grid for the stages. That layout is timed as drawn, on
placement estimates with the layer RC of each bus's planned layers. The
cases are the estimate of the buses that the layout lacks, the bound
tightened to 1% and 1 ps, and an estimate without the bus.

Figures that involve the register files rest on their abstracts, a LEF
and a typical Liberty view with no layout, and are estimates: the macros'
pin positions and read access time, and so the pool read-out and queue
heads.
