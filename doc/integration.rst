Integration of iarb
===================

iarb is delivered as a flat hard block, one for each x8 root port, placed
in the slot beside the root-port controller. Its outline in releases 2.0
and 2.1 is a 1.8:1 rectangle of 193.806 x 108.540 um (21,035.7 um2) at
TRACKER_DEPTH 31, sized from the placed cells and macros frozen at RTL
freeze at a starting utilization of 60.5%. Releases 1.0 to 1.2 had
216.972 x 121.770 um (26,420.7 um2) at 48%. The block holds 16 SRAM
macros in one row along the south edge, and one supply pair, VDD and
VSS. The ports and
their behaviour are specified in the `interface <interface.html>`_, and
the design in the `specification <spec.html>`_.

Pins
----

Every wide interface is on the north edge, and the clocks, resets, ring
and scan are on the west edge. The south and east edges have no pins. The
pin order is fixed by the controller, and the block holds it. Bits of a
bus are placed in ascending order.

North edge, from west to east, on M5:

=========================================================== =====
Ports                                                       Pins
=========================================================== =====
req0_valid, req0_ready, req0_hdr, req0_data                 354
req1_valid, req1_ready, req1_hdr, req1_data                 354
req2_valid, req2_ready, req2_hdr, req2_data                 354
req3_valid, req3_ready, req3_hdr, req3_data                 354
crd_req, crd_rwd, crd_ready                                 9
flit_valid, flit_ready, flit_data, flit_fmt                 522
=========================================================== =====

West edge, from north to south, on M4, above the pool row: clk, ring_clk,
rst_n, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
ring_out_data, ring_node_id, scan_en, scan_in, scan_out (60 pins).

The 1,947 north pins are spread evenly between corner keep-outs of 6 um,
from x 6.0 to 187.8 um, so each channel takes about 33 um and the flit
output about 49 um (x 139.2 to 187.8 um). Each pin has a free track on
either side, and on an edge shorter than 199 um the pins alternate
between M5 and M7. The compact edge of 193.806 um is shorter, so its
pins alternate and each layer holds a pin every 0.187 um. On R11, whose
edge was 216.972 um long, all north pins were on M5. The exact positions
are those of the LEF abstract.

Timing at the ports
-------------------

The block meets the budgets of the interface on the assumption that each
input is driven by BUFx4_ASAP7_75t_L and each output sees 5 fF. The
budgets are delays outside the block, counted from the mean clock arrival
at the block's registers. The Liberty model gives the block's clock
latency, and the chip balances its clock to the controller and the link
layer against that arrival.

======================= ============= ===============================
Ports                   Outside       Clock
======================= ============= ===============================
req* (in and out)       590 ps        clk
crd* (in and out)       470 ps        clk
flit* (in and out)      530 ps        clk
ring* (in and out)      2.0 ns        ring_clk
scan*                   40% of period clk, and ring_clk for chain 16
======================= ============= ===============================

In the shift mode every port has 40% of the 10 ns period. The timing
models are written from constraints without driving cells, since a
driving cell on the clock port would be counted into every arc of the
model. Hold inside the block should keep a few picoseconds of margin for
the difference between the block's models and flat timing.

Clocks and resets
-----------------

clk is the root port's core clock, 1.000 ns (1 GHz) from release 2.1
and 1.176 ns (850 MHz) in release 2.0, which has the same outline and
pins. ring_clk is the
register ring's clock, 5.0 ns (200 MHz), asynchronous to clk. In the
shift mode both run at 100 MHz.

rst_n and ring_rst_n are active low, may assert asynchronously, and are
synchronized inside the block. After power-up, rst_n must stay low until
ring_clk has run for at least two cycles. rst_n must reset the root port's
whole core clock domain. The block drops every request in flight when it
is reset, so the bridge's request side and the link layer's flit and credit
side must be reset with it. ring_rst_n resets only the ring node and its
registers, and traffic goes on through it. Both resets are held inactive
in the shift mode.

The ring passes through all eight blocks of the processor as a daisy
chain, ring_out of one block feeding ring_in of the next. Each block's
ring_node_id is strapped to its own value, 0 to 7, and must not change
while the ring runs. Each node adds two ring_clk cycles to the chain.

Scan
----

The block has 17 scan chains, 16 on clk (scan_in and scan_out bits 0 to
15) and one on ring_clk (bit 16). scan_en is 1 in the shift mode and 0 in
the functional mode. The chains are stitched after placement, so the
netlist and the views have them while the RTL ties scan_out to 0.

Supply
------

The supply pins are the M9 straps of the block's power grid, 1.6 um wide
every 10.8 um, which cross the whole block. The chip's grid joins them
from above. M8 and M9 over the block belong to its grid, and its signals
use M2 to M7, so the chip routes nothing across the block. Release 2.0
keeps the grid of R11. The block's static drop is measured from these
pins with each pin an ideal source. On R11 it was 1.47% on VDD and 1.69%
on VSS at 151.5 mW on the workload (sign-off run S9), so the block took
1.7 points of the 3% static limit and left the chip's grid down to the
pins 1.3 points. On the first compact layout sign-off found 2.21% on VDD
and 1.22% on VSS (typical corner, 0.7 V, workload activity), which
leaves the chip's grid 0.8 points.

Release 2.1 keeps every M9 strap of release 2.0, so the chip's grid lands
on the same pins for either speed grade, and adds three straps where the
pattern crossed a register file with one rail only: VSS at x 49.68 um
over pool file 2, and VDD at x 87.48 um over pool file 7 and at x 190.99
um over the east queue file. ``make check_abstract_release`` holds the
abstract to every signal pin and supply pin shape of release 2.0. At
1 GHz, with the register files at 3.53 and 4.71 mW, sign-off found
1.73% on VDD and 1.48% on VSS at 177.3 mW on the workload (run S16).
Release 2.2 keeps the grid and pins of 2.1 and gates the register files'
clocks by their enables. It draws 117.49 mW on the workload, within the
151.0 mW that the package allows each port, and sign-off found 2.11% on
VDD, at a clock buffer at the west edge of the core, and 1.45% on VSS
(run S19).
Release 2.3 keeps that grid and those pins, and adds the bus plan's
repeaters. It draws 119.11 mW on the workload, and sign-off found 1.47%
on VDD, at tracker flops by the east edge, and 1.49% on VSS (run S22,
repeated in S24).

Sign-off prices each register file at its abstract's own Liberty power
plus the full-rate figure that the specification gives it, 3 mW for a
64x64 queue file and 4 mW for a 128x64 pool file. Of the 151.5 mW on the
workload on R11, the register files took 131.9 mW: 75.9 mW from the
abstracts' Liberty (73.3 mW internal, 2.1 mW leakage, 0.5 mW switching)
and 56.0 mW from the specification. Only the 56.0 mW is the
specification's figure. The drops above are computed with both, so they
are pessimistic by the current of the abstracts' share. On R11 the worst
VDD point lay between the pool macros and the worst VSS point in the
north strip, and the flow's own drop analysis (vectorless, at the slow
corner) read the same worst drop with or without the abstracts' share,
because its worst points lay at standard cells. On the first compact
layout the worst drop lies at the east queue macro u_q3.u_ram1. The
power and the drop rest on the abstracts and are estimates.

Hold margin
-----------

On R11 the block met hold at the fast corner with 8.4 ps to spare beyond
the 8 ps hold uncertainty of its constraints (run S9). The chip should keep
its own hold uncertainty on the block's ports, since the interface
budgets count from the mean clock arrival with no hold margin. The
project has not timed the block flat inside a chip, so how much of the
margin such timing would take is not known.

Bus plan
--------

The `bus plan <bus_plan.html>`_ is handed off with the views. The port,
skid and flit registers sit under their pins in station boxes 33 um deep
at the top of the core, and the long buses (header enqueue, beat slices
and pool read-out) are routed on M4 to M7. On the layout of release 2.1,
118 BUFx4 repeaters stand on the pool read-out. The worst
station-to-station segment, from a port register's header bit to a
queue's register file, takes 523 ps or 52.3% of the 1,000 ps period in
wire and repeaters, against the specification's 60% (600 ps).

Spare cells
-----------

The block carries 28 islands of spare cells (35 on R11), on a grid of
seven columns and four rows over the band above the macro row. Each has
fourteen spare gates, flops and a clock gate tied off on two tie cells
of its own, and every standard cell lies within 30 um of one. The
`spare-cell plan <spare_cells.html>`_ gives their mix, names and rules.
The netlist, DEF and GDS hold them, and the views are written with them.
The 56 spare flops are clocked by clk, so they load the clock tree like
any register, and their outputs are open. A change after the masks is
made by the block's ECO stage with metal and via changes only, and the
chip receives a new GDS, netlist, SPEF and timing model of the block.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/handoff/`` (the
make variable HANDOFF_DIR names another folder) from the routed database
``final.odb`` of the flow's build folder (``build/flow/`` unless
FLOW_BUILD names another). It first runs the layout flow through fill and
the GDS merge where they are not up to date, so the views can be remade
from the committed files on any routed database of this design. The
corners are slow, typical and fast, from the kit's SS, TT and FF cell
libraries, with the typical Liberty of the SRAM macros at every corner.

======================= ============================= ===========================================
View                    File                          Contents
======================= ============================= ===========================================
routed database         iarb.odb, iarb.def            copies of the flow's final.odb and final.def
GDS                     iarb.gds                      layout, macros as empty cells
LEF abstract            iarb.lef                      outline, pins, obstructions
Liberty, functional     iarb_slow.lib,                timing model of each corner in the
                        iarb_typical.lib,             functional mode
                        iarb_fast.lib
Liberty, shift          iarb_shift_slow.lib,          timing model of each corner in the
                        iarb_shift_typical.lib,       shift mode
                        iarb_shift_fast.lib
netlist                 iarb.v                        routed netlist with scan chains,
                                                      without filler cells
SPEF                    iarb_slow.spef,               extracted parasitics
                        iarb_typical.spef,
                        iarb_fast.spef
SDC                     iarb.sdc, iarb_shift.sdc      constraints of the functional and the
                                                      shift mode
bus plan                iarb_bus_plan.rst             copy of the bus plan
manifest                MANIFEST.txt                  every file above with its size and
                                                      SHA-256, the commit, and the layout run
======================= ============================= ===========================================

The ``.odb`` file is the router's own database, which the open OpenROAD
build cannot read, so other tools take the DEF. The kit has one set of
extraction rules, so the three SPEF files are one extraction under three
names.

Each timing model is written in a session of its own with one corner and
one mode loaded, so that no model carries another corner's
clock-to-output times. Each SDC file is written in a session of its own
from the mode's constraints as signed off, read on the extracted wires so
that the port budgets refer to the register nearest the extracted mean
clock arrival. The files hold the constraints resolved, with that register
named as the reference pin of every port delay, so they source no script
and name no file. ``make handoff`` fails when either file holds an
absolute path or a ``source`` command, and ``make check_handoff_sdc_bad``
shows that test catching the sources in ``constraints/``.

The manifest gives the commit of the checkout and lists the tracked files
that differed from it when the views were written. It also copies the
layout run's record, ``reports/run_record.rpt``, with its date. The
session logs and the constraint copies that the models were written from
are kept in ``work/`` and are not part of the views.

The kit provides only abstracts of the SRAM macros, a LEF and a typical
Liberty, with no layout. The GDS therefore holds the 16 macros as empty
cells, LVS treats them as black boxes, and the chip's assembly must place
the memories' real layout in them. Every figure that rests on these
abstracts is an estimate. This covers the macro timing (derated by 10% for
the missing slow view), the macro power of 3 mW and 4 mW at full rate, and
the static drop that this power causes.

Timing models
~~~~~~~~~~~~~

The shift mode has a timing model of its own. Its arcs are those of the
functional model, less the setup checks of rst_n and ring_rst_n, which the
shift mode holds inactive. It keeps the checks of the data inputs, such as
reqN_hdr, although scan_en is 1. No arc depends on the clock period, and
at the slow corner no value of the shift model differs from the
functional model's by more than 0.41 ps.

Both models are written from the mode's constraints without their driving
cells. They hold setup and hold checks for every input on clk or
ring_clk, clock-to-output arcs for every output, clock latency (the
earliest and the latest register, as minimum and maximum clock tree path)
and pulse width and period checks on both clocks. These are left out:

- any arc of scan_en, which either mode holds constant, so the scan
  enable's tree is timed by neither model;
- hold checks of rst_n and ring_rst_n, which the constraints exclude, and
  in the shift model their setup checks too;
- combinational arcs from an input to an output, since the block has no
  such path;
- the crossings between clk and ring_clk, which lie inside the block.
  The model writer warns that it leaves out exceptions with -through or
  -to, and the only ones in the constraints are these crossings' bounds.

The models' setup and hold checks carry the on-chip variation derates of
the block's constraints, but their clock-to-output arcs are written
without them. The chip must therefore
apply its own cell derates to the block's instance, as a global
set_timing_derate does. Without them the model's outputs read 11 to 34 ps
too good in setup and 8 to 27 ps too good in hold at the slow corner.

On the first layout (run R3) the model's clock latency at the slow corner
was 208.9 ps to the earliest register and 267.5 ps to the latest, 238.2
ps midway, and on layout R8 the midway figure is 232.6 ps. The register that
the signed-off budgets refer to was reached at 239.6 ps late and 204.9 ps
early on R3 (without the clock port's driving cell). A chip that takes the
midway figure as the block's arrival for hold too therefore assumes about
33 ps more hold margin at the inputs than sign-off of the block did.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check_handoff_pins`` reads the LEF abstract and all six Liberty
models. The LEF must have exactly the interface's ports, bit by bit and
with its directions, every pin on the edge and in the order given under
Pins above, with bits in ascending order. North pins must be on M5 (or
alternate between M5 and M7 on an edge shorter than 199 um) and west pins
on M4. Every model must have the same ports, with the same directions and
bus widths and every bit of each bus. The check reads the port table of
the `interface <interface.html>`_ and the Pins section of this document,
and confirms that the north groups follow the interface's order. A file
that is missing or cannot be parsed fails it. In the abstract of the
compact layout the 1,947 north pins alternate between M5 and M7. On R11,
whose edge was 216.972 um long, they were all on M5. The 60 west pins
are on M4, and VDD and VSS are on M9. ``make
check_handoff_pins_bad`` runs it on eight broken copies and requires each
to fail for its own reason: two north pins swapped, a pin on the south
edge, a pin on M3, clk and ring_clk swapped, a missing Liberty pin, a bus
one bit narrower, an interface without its Ports section, and a missing
model.

``make check_timing_model`` times the functional model of each corner in
a wrapper that instantiates it, with propagated clocks at the interface's
periods, the cell derates of ``iarb.sdc``, 5 fF on every output and the
interface budgets as port delays. Each budget counts from the model's
midway clock latency. The same budgets are then timed on the routed
netlist with the corner's cell libraries and SPEF and the handed-off
constraints without their driving cells. Both sides are timed without
clock uncertainty. The model's worst setup and hold slack of each port
group may lie at most 2 ps above or below the block's. A model that
reads better than the block hides misses at the top, and one that reads
worse costs the chip margin. On layouts R7 and R11 the model read up to
5.1 ps below the block (setup on the req2 inputs at the slow corner in
run S9, 3.0 ps on R7, and 3.5 ps in hold on the flit inputs of R7), and
the bound below was widened to 5 ps and then to 11.8 ps. The cause was
the model writer's timer, which counts two inputs of one gate on the
same net as switching together and adds delay for it (4.8 ps on an
AO221 with A1 and B1 on one net, ahead of the req2 skid register's clock
gate), while sign-off's timer does not. The router's hook
tools/hooks/timing_model.tcl now has the writer time such inputs one by
one, every port group of R11 then lies within 0.8 ps below and 0.1 ps
above the block at all three corners, and the bound is back to 2 ps
both ways. The slow corner of R11 as released in 1.1 gave, before the hook:

========== ========= ========= ======== ========= ========= ========
Group      Setup,    Setup,    Diff     Hold,     Hold,     Diff
           block     model              block     model
========== ========= ========= ======== ========= ========= ========
req0 in    182.3     182.3     0.0      80.6      80.5      -0.1
req1 in    164.3     164.3     0.0      76.8      76.7      -0.1
req2 in    195.7     190.6     -5.1     81.9      81.9      0.0
req3 in    177.5     177.4     -0.1     92.1      92.1      0.0
req0 out   294.5     294.3     -0.2     193.6     193.3     -0.3
req1 out   274.2     273.4     -0.8     137.8     137.5     -0.3
req2 out   270.6     269.9     -0.7     140.4     140.0     -0.3
req3 out   221.9     221.7     -0.3     149.8     149.7     -0.1
crd in     497.9     497.9     0.0      115.4     115.5     0.0
crd out    285.9     285.3     -0.5     146.2     145.9     -0.3
flit in    183.4     183.2     -0.1     145.5     145.4     0.0
flit out   240.8     240.3     -0.6     74.3      74.2      0.0
ring in    2380.7    2380.3    -0.3     56.2      56.2      0.0
ring out   2804.2    2803.9    -0.3     115.1     115.1     0.0
========== ========= ========= ======== ========= ========= ========

Slacks are in ps. Resets and scan ports are not compared, since the
resets have no budget and the scan ports' budget is a share of the
period. ``make check_timing_model_bad`` requires the
check of the slow model to fail with a tolerance of 0.1 ps, and with a
model whose crd_ready has lost its arcs. ``make handoff_checks`` runs all five
targets. The checks write into ``checks/`` of the hand-off folder.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a metal-only ECO on R11, so its views come from the ECO
database in ``build/eco/quiesce`` and go into ``build/handoff_quiesce``.
In a worktree of commit 6b3580a, ``make eco_checks ECO_NAME=quiesce``
writes them with the same sessions as above (CHECK_ECO=quiesce on each
target) and runs every check of this section on them. The manifest's run record is then the ECO stage's
summary. ``make check_handoff_lef`` also compares the abstract's pins
with those of an abstract written from the released layout R11 by the
same extraction session, and requires the same pins in the same order,
each with the same direction, use, layers and shapes, and the same
outline. ``make check_handoff_lef_bad`` runs it on four broken copies (a
pin moved by 36 nm, a pin on another layer, two pins swapped and a pin
renamed), each of which must fail for its own reason. On the ECO layout
all 2,009 pins (2,007 signal and two supply pins, with 2,047 shapes)
match those of R11.

Every port group of the 1.2 models lies within 0.8 ps below and 0.2 ps
above the block at all three corners. The ECO costs the output groups
18 to 28 ps of setup at the slow corner, since the change reads the core
reset synchronizer's output, and the req2 and req3 inputs 37 and 52 ps
through the ready gates that it moved onto spares. The ECO record gives
each group's slack on R11 and on the ECO at the slow and fast corners.
The chip's budgets are unchanged, and every group keeps more than 140
ps of setup slack at the slow corner.
