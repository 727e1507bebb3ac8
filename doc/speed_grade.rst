Speed grade of iarb at 1 GHz
============================

Release 2.1 is iarb with its core clock at 1 GHz (1,000 ps), in the
outline, pins and macro row of release 2.0. The faster part of the next
server processor takes it into the same slot as the 850 MHz part, so the
die, the pin names, order, layers and positions and the macro row do not
change. One layout serves both grades, since a block that meets 1,000 ps
meets 1,176 ps with the same constraints otherwise.

Budgets
-------

The ring clock (200 MHz), the scan shift clock (100 MHz), the 5% on-chip
variation and the clock uncertainty (35 ps setup, 8 ps hold) are those
of release 2.0. The port budgets are delays of the bridge, the
controller and the link outside the block, so they keep their length in
ps and the block loses the whole 176 ps of the shorter period on every
port path.

=================== ============ ============== ==============
Port group          Outside (ps) Inside at 850  Inside at 1 GHz
=================== ============ ============== ==============
request channels    590          586            410
credit return       470          706            530
flit output         530          646            470
ring                2,000        3,000          3,000
=================== ============ ============== ==============

Every bus segment must stay within 60% of the period (600 ps, against
706 ps), SLVT cells within 35% of the cells, and the static drop within
3% on each rail with the register files' full-rate power scaled with the
clock, 3.53 mW for each 64x64 file and 4.71 mW for each 128x64 file.

Release 2.0 at 1,000 ps
-----------------------

Layout C6 of release 2.0 was timed at 1,000 ps at every corner, with the
extracted parasitics of its release run S14 and no other change
(``scripts/timing/period_report.tcl``, one corner a session, sorted by
``scripts/timing/path_groups.py``). The typical and fast corners pass
(setup +76.7 and +145.7 ps, hold +16.9 and +9.7 ps). At the slow corner
195 of 28,526 endpoints fail, worst -78.4 ps, and the sign-off's own
timing of the same layout gives -72.1 ps (runs/speed_grade). Hold does
not depend on the period and stays +24.8 ps at the slow corner.

.. list-table:: Failing setup endpoints of C6 at 1,000 ps, slow corner
   :header-rows: 1
   :widths: 22 9 9 60

   * - Group
     - Failing
     - Worst (ps)
     - Worst path and cause
   * - pool line allocation
     - 4
     - -78.4
     - ``u_pool.returned_line`` to ``u_pool.alloc_line``: the decode of
       the returned line and the 128-bit find-first of the free list,
       mapped as a ripple of 25 AO and OA cells, 1,014 ps of logic
   * - tracker row update
     - 45
     - -75.1
     - ``u_arb.release_index`` to ``u_trk1.index``: the release decode,
       the tracker row clear and the index of the next free row, from
       the arbiter across the queue band into the tracker
   * - request ports
     - 16
     - -54.8
     - ``req3_valid`` to the enable of the port data clock gate, through
       the HB4xp67 input delay cell; the gate is clocked 115 ps ahead of
       the registers' mean arrival, from which the 410 ps count
   * - queue write and head buffers
     - 6
     - -50.6
     - ``u_q2.drain`` to ``u_enq.hold``: the queue full and drain state
       of all four classes into the enqueue hold
   * - arbiter grant
     - 113
     - -45.2
     - ``u_q0.drain`` to ``u_arb.grant_hdr``: the head buffer select
       into the 128-bit granted header register
   * - register files, setup at their pins
     - 9
     - -23.0
     - ``u_ing3.port_hdr`` to ``u_q1.u_ram0`` write data: the header
       enqueue, through the queue's write select
   * - flit ports
     - 1
     - -21.1
     - ``flit_ready`` to the enable of the flit register's clock gate
   * - credit ports
     - 1
     - -2.2
     - the core reset synchronizer to ``crd_ready`` (and to
       ``req0_ready``, -40.5 ps, counted under request ports)
   * - bus segments
     - 1
     - 614 ps
     - header enqueue, ``u_ing1.port_hdr[2]`` to ``u_q3.u_ram0``: a chain
       of five RVT inverters of the repair, 236 um, over the 600 ps
       limit (the other eight buses are within it)

The packer fill and flit register, the ingress registers, the ring and
crossings, and the register files' clock-to-out and read-out paths pass
at 1,000 ps. Their worst slack and the worst path of every failing group
are in runs/speed_grade.

Plan
----

The worst path is 78 ps short of a 1,000 ps period, 8% of it, and nearly
all failing paths are logic between registers of the core band. The
layout flow of release 2.0 is kept, with the constraints at 1,000 ps and
the changes below. No RTL change is planned (see RTL below).

Threshold voltage
~~~~~~~~~~~~~~~~~

An SLVT cell of the kit is faster than its LVT twin and has the same
footprint, so a flavor change moves no cell and adds no wire, while
sizing and buffering add area in the band above the macro row, where the
global route is densest. The flow therefore chooses the threshold
voltage as a step of its own ahead of setup repair in the clock tree and
global route stages (``assign_slvt`` in ``flow/common.tcl``). Every cell
on a path whose slack at the slow corner is under the 60 ps setup margin
takes the SLVT flavor of its footprint, worst paths first, until no such
path has a cell left to change or SLVT cells reach 15% of the cells.
Clock tree cells, clock gates, flops and latches and the marked
repeaters of the bus plan keep their flavor. A faster flop would also
speed every hold path from it, its scan link to the next flop included,
and on layout F5 nine of the twelve worst hold paths at the fast corner
started at flops that the step had changed. Repair then sizes and
buffers what is left.

This mainly serves the pool line allocation, the tracker row update and
the arbiter grant, whose paths are long chains of small cells. Release
2.0 had 1.34% SLVT cells. The cap of 15% stays well under the 35% limit,
and the share that the step takes, with the leakage that it adds, is
given by the stage's report (``reports/*_slvt.rpt``).

Sizing and repair
~~~~~~~~~~~~~~~~~

Setup repair keeps its 60 ps margin and the hold repair its 10 ps margin
and setup guard, at the slow and fast corners. The detailed route stage
repairs the routed database on its extracted wires, routes each change
and extracts again, to the same setup margin and, since release 2.1, to
10 ps of hold instead of 5 ps. A top's flat timing can read hold inside a
block 4 to 6 ps worse than the block alone, so the block keeps that
margin. This routed repair is the last timing step. The ECO stage
(`spare cells <spare_cells.html>`_) is metal-only, works on a released
base and cannot resize a cell or change its flavor, so it serves a
functional change on a released layout and not timing closure.

Placement and stations
~~~~~~~~~~~~~~~~~~~~~~

The station boxes, placement density and spare grid of release 2.0 stay.
The stations count their rows at the registers' median width, because
synthesis at 1,000 ps gives a few port registers a stronger flop.

Bus plan at 600 ps
~~~~~~~~~~~~~~~~~~

The header enqueue was the only bus over 600 ps on C6. Its segment is
a register driving 236 um through a chain of repair inverters, and the
threshold voltage step takes the cells of such chains on paths under the
setup margin. The bus estimate predicts every bus at 1,000 ps before
detailed routing, and the repeater counts of the Buses table come from an
estimate made on the floorplan (`bus plan <bus_plan.html>`_).

Clock tree
~~~~~~~~~~

The tree is built as for release 2.0. The port registers must stay near
their mean clock arrival, which the port budgets count from
(``make check_clocks`` at three corners). The clock gates of the port
registers and of the flit register are clocked ahead of their registers,
113 to 131 ps at the slow corner on C6, F3 and F5, since the tree
balances the gated registers behind them. A request valid input then has
about 410 - 113 - 35 = 262 ps to its gate's enable, less the gate's own
setup. On C6 the HB4xp67 input delay cell that every input takes for
hold cost 54 ps of it, and on F5 every other cell of that path was
already SLVT. The four request valid inputs and flit_ready, which reach
gate enables, therefore take a plain BUFx2 in place of the delay cell,
and hold repair adds delay only where one of their paths needs it.

RTL
~~~

The RTL is unchanged. Every failing group is within 8% of the period on
C6, and the threshold voltage step with repair is expected to close it
without a change of the pipeline. Should the pool line allocation still
fail, the find-first of the free list is the candidate for a change: the
loop over 128 lines is mapped as a ripple, and a tree of four-way
find-first stages would take it to a depth of four. The read latency
stays 6 cycles, since no station is needed.

Power grid
----------

C6 dropped 2.21% on VDD and 1.23% on VSS at 850 MHz (run S13), worst at
the east queue file ``u_q3.u_ram1``, where the last VDD strap on M9
ended 1.4 um short of the file (design review CR-3). The register files
draw most of the current, and at 1 GHz their power and the cells'
switching power rise with the clock, by 17.6%. On the grid of release
2.0 the drop would then rise in proportion to at most 2.6% on VDD and
1.45% on VSS, within the 3% limit by 0.4%. The flow's own analysis, at
the slow corner's 0.63 V with default activity, read 3.99% and 3.16% on
C6 at 850 MHz, and 4.22% and 3.63% on layout F5 at 1 GHz, a rise of 1.06
and 1.15 times. It stays a pessimistic bound, since sign-off judges the
limit at the typical corner with the workload's activity.

The M8 and M9 straps of release 2.0 stay every 10.8 um, since the
chip's grid lands on the M9 supply pins. Straps every 5.4 um would have
put both rails over every register file, but they move those pins, and
on layout F2 they took 1.2% of the M7 tracks through their vias and left
146 bus nets off their planned layers after six reroute rounds. The
grid stage instead draws a strap of the missing rail over each file that
the M9 pattern crosses with one rail only: VSS over pool file 2, and VDD
over pool file 7 and over the east queue file, 1.08 um clear of the
neighbouring straps, with vias to M8 and a supply pin shape each. The
stage stops if a file still lacks a strap of either rail on M9, and
``make check_abstract_release`` holds every supply pin shape of release
2.0 in the abstract.

Hold at the fast corner
-----------------------

The faster cells thin the hold margin. On C6 the worst hold paths at the
fast corner were scan shift links between neighbouring leaves (+9.7 ps).
On F5, whose step still changed flops, sign-off read +6.7 ps on such a
link, from ``u_trk0.waits_on[11][14]``, an SLVT flop, to
``u_trk0.waits_on[1][0]``. Flops now keep their flavor, and the routed
repair keeps 10 ps of hold.

Crossing above queue pair 0
---------------------------

The band above the macro row is densest where the east-west buses pass
queue pair 0. Layouts F1 and F6 stopped at the global route with one
track over the adjusted capacity of M5 at (114.0, 34.8) um, with free
tracks left, and F2 to F5 and F7 to F9 passed with the same settings but
for their repair and their repeaters. F6 had 190 repeaters of BUFx4
every 130 um on the pool read-out, the others 115 to 118 every 150 um.
The global route stage stops on any overflow, so a layout that crowds
this edge is not routed.
