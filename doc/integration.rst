Integration of iarb
===================

iarb is delivered as a flat hard block, one for each x8 root port, placed
in the slot beside the root-port controller. Its outline is a 1.8:1
rectangle of 216.972 x 121.770 um (26,420.7 um2) at TRACKER_DEPTH 31,
frozen at RTL freeze from the placed cells and macros at 48% utilization. It
holds 16 SRAM macros and one supply pair, VDD and VSS. The ports and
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

The 1,947 north pins are spread evenly over the edge between corner
keep-outs of 6 um, so each channel takes about 35 um and the flit output
about 52 um. Each pin has a free M5 track on either side, and on an edge
shorter than 199 um the pins alternate between M5 and M7. The exact
positions are those of the LEF abstract.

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

clk is the root port's core clock, 1.176 ns (850 MHz). ring_clk is the
register ring's clock, 5.0 ns (200 MHz), asynchronous to clk. In the
shift mode both run at 100 MHz.

rst_n and ring_rst_n are active low, may assert asynchronously, and are
synchronized inside the block. rst_n must reset the root port's whole
core clock domain. The block drops every request in flight when it is
reset, so the bridge's request side and the link layer's flit and credit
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

The supply pins are the M9 straps of the block's power grid, which cross
the whole block. The chip's grid joins them from above. The block's static
drop stays within 3% of the supply on each rail, measured from these pins.
The drop of the chip's grid down to the pins adds to it, and the two
together must fit the package budget.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/handoff/`` (the
make variable HANDOFF_DIR names another folder). It first runs the layout
flow through fill and the GDS merge where they are not up to date, and
then writes the views from the routed database ``final.odb`` of the flow's
build folder (``build/flow/`` unless FLOW_BUILD names another). The routed
database, its DEF and the flow's reports stay in that folder. The corners
are slow, typical and fast, from the kit's SS, TT and FF cell libraries,
with the typical Liberty of the SRAM macros at every corner.

================= ====================== =====================================
View              File                   Contents
================= ====================== =====================================
GDS               iarb.gds               layout, macros as empty cells
LEF abstract      iarb.lef               outline, pins, obstructions
Liberty           iarb_slow.lib,         timing model of each corner
                  iarb_typical.lib,
                  iarb_fast.lib
netlist           iarb.v                 routed netlist with scan chains,
                                         without filler cells
SPEF              iarb_slow.spef,        extracted parasitics
                  iarb_typical.spef,
                  iarb_fast.spef
SDC               iarb.sdc,              constraints of the functional and
                  iarb_shift.sdc         the shift mode
================= ====================== =====================================

Each timing model is written in a session of its own with one corner
loaded, so that no model carries another corner's clock-to-output times.
The kit has one set of extraction rules, so the three SPEF files hold the
same values. ``iarb_shift.sdc`` is a copy of ``constraints/shift.sdc``,
whose port budgets are shares of the 10 ns shift period. The logs are ``handoff_CORNER.log`` in
the flow's ``logs/`` folder.

The kit provides only abstracts of the SRAM macros, a LEF and a typical
Liberty, with no layout. The GDS therefore holds the 16 macros as empty
cells, LVS treats them as black boxes, and the chip's assembly must place
the memories' real layout in them. Every figure that rests on these
abstracts is an estimate. This covers the macro timing (derated by 10% for
the missing slow view), the macro power of 3 mW and 4 mW at full rate, and
the static drop that this power causes.
