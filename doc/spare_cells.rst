Spare cells and metal-only ECO
==============================

iarb carries islands of unused standard cells spread over its core, so
that a functional change found after the base layers are made can be
wired in by a metal and via change alone. The RTL does not know about
them: they are layout cells, added by the flow after placement as the
scan flops, taps and fill are, and a scripted ECO stage connects them
on a copy of the routed database.

Change to absorb
----------------

The islands are sized for one change of control logic in any unit: up to
eight gates of two to four inputs and two flops within 30 um of each
other, for example a new sticky status bit with its set and clear terms,
or a changed condition on a state machine's enable. A change of a bus
datapath (a few hundred bits) cannot be absorbed and needs new base
layers.

Island
------

Each island holds fourteen spare cells and two tie cells. The gate mix
covers the functions that a synthesized change of control logic takes
on this kit, each in its smallest size that the flow does not bar. The
flop is the design's scan flop, so that a spare flop can join a chain
if a change needs it to, and the clock gate is the design's own.

======================== ===== ==================================
Cell                     Count Use
======================== ===== ==================================
INVx2_ASAP7_75t_R        2     inversion, a flop's QN to Q
BUFx2_ASAP7_75t_R        2     a buffer on a longer ECO wire
NAND2x1_ASAP7_75t_R      2     two-input logic
NOR2x1_ASAP7_75t_R       2     two-input logic
AOI22x1_ASAP7_75t_R      1     set and clear terms, a mux
OAI22x1_ASAP7_75t_R      1     set and clear terms, a mux
XOR2x1_ASAP7_75t_R       1     compare, parity, toggle
SDFHx1_ASAP7_75t_L       2     status or state bit
ICGx2_ASAP7_75t_L        1     a gated clock for new flops
TIELOx1_ASAP7_75t_L      2     tie-off of every spare input
======================== ===== ==================================

Every input of a spare cell is tied low: the gates' and the clock gate's
inputs to one tie cell, and the flops' D, SI, SE and CLK to the other.
Outputs stay open. A flop with its clock tied low never changes state,
and no spare output drives anything, so the spares add leakage only.
Tie-low rather than tie-high is used on every pin, so that the clock
pins of the flops and the clock gate are held at a constant that the
clock tree and the timing ignore.

Spacing and count
-----------------

The islands stand on a grid of six columns and five rows over the core
(35.8 um by 23.9 um). A grid point that falls on a register file or
within 3 um of one moves to the nearest point outside, which puts the
points of the pool row and the queue column into the gaps between the
macros. The spacing is chosen so that every standard cell of the core
lies within 30 um (Manhattan) of an island's centre, including the north
strip, the beat-select fences, the trackers, the arbiter, the packer and
the cells between the queue macros. A 30 um ECO wire on M2 to M4 adds
under 10 ps at the slow corner.

On the placed design of layout R8 this grid puts every one of its
52,077 placed cells within 29.9 um of a grid point. Thirty islands of
sixteen cells give 420 spare cells and 60 tie cells, 480 cells in all,
0.8% of the block's 59,154 cells.

Placement and protection
------------------------

A flow stage after detailed placement creates the islands, each cell
named ``spare_<island>_<cell><n>`` (for example
``spare_i07_nand2_1``) and each tie net ``spare_<island>_tie<n>``,
places each island's cells close together at its grid point, legalizes
them with the rest of the design, and fixes them (status FIRM). The
stage then marks the spare gates, the clock gate, the tie cells and the
tie nets dont_touch, so that repair, hold fixing and the bus layer
settings leave them alone. The spare flops are marked after the clock
tree is built, because a dont_touch flop stops the clock tree builder.
Their clock pins are on a tie net, so the builder does not take them as
sinks. Fill goes only into empty sites.

Scan chains are stitched after global placement, before the islands
exist, so the spare flops are on no chain. The chain tracing of the
scan flush and the flow's chain count leave out flops named
``spare_*`` and report them apart.

Timing and equivalence see the spares as constant logic with open
outputs. A spare flop's clock pin carries no clock, so the constraint
check of the flow lists its pins as unclocked; those lines are taken
out by name, and any other unclocked pin still stops the flow.

An own check (``make check_spares``) reads the routed database and the
placed one and fails if a spare is missing, has another master, has
moved, has an input that is not on its island's tie net, has an output
that drives a net, or sits on a clock net or a scan chain, and if any
standard cell lies farther than 30 um from an island.

ECO stage
---------

An ECO is a committed change list, a text file of lines of four kinds:

============================ ==========================================
Line                         Effect
============================ ==========================================
``take SPARE``               the spare leaves its tie net, all pins open
``net NAME``                 a new net
``connect INST PIN NET``     the pin joins the net (off its old net)
``disconnect INST PIN``      the pin leaves its net
============================ ==========================================

The stage ``eco`` reads the released routed database (``final.odb`` of
the flow's build folder) and the change list named by ECO_CHANGES, and
writes everything into its own folder (ECO_BUILD, ``build/eco/<name>``).
It never writes into the flow's build folder. It applies the lines in
order, checks that only spares named by ``take`` and existing nets are
used, and that no instance is created, removed, resized or moved. The
nets whose pins changed lose their wires, the global router routes them
incrementally, and the detailed router routes them. It then extracts
the wires, reports timing at the slow and fast corners and the router's
check, and writes the routed database, DEF, GDS (merged as the flow
merges it), netlist and SPEF.

A spare flop taken by an ECO gets its clock from the nearest leaf net of
the clock tree, and its SE and SI stay tied low: it is then on no scan
chain, and the change list states that the flop is not scanned.

Base-layer check
----------------

``make check_eco_base`` compares an ECO layout with the released one.
Every GDS layer below M1 must hold the same shapes in both, and every
instance of the database must have the same master, location and
orientation. It is seen to fail on two bad cases made from the released
database: one cell moved by one site, and one cell swapped for another
size.

Trial
-----

The stage is rehearsed on one trial change that is not released. The
trial changes the specification and RTL of a control unit, taken from
patches in ``eco/trial/`` and applied to a copy of the sources in the
trial's build folder. The changed RTL passes the testbench, the ECO
netlist is checked against the changed RTL by equivalence, and the ECO
layout passes the base-layer check, timing and the router's check. The
record is in runs/eco_trial.rst.
