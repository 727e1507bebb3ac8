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

Each island holds sixteen spare cells and two tie cells. The gate mix
covers the functions that a synthesized change of control logic takes
on this kit, each in its smallest size that the flow does not bar. The
flop is the design's scan flop, so that a spare flop can join a chain
if a change needs it to, and the clock gate is the design's own.

======================== ===== ==================================
Cell                     Count Use
======================== ===== ==================================
INVx2_ASAP7_75t_R        2     inversion, a flop's QN to Q
BUFx2_ASAP7_75t_R        2     a buffer on a longer ECO wire
NAND2x1_ASAP7_75t_R      3     two-input logic
NOR2x1_ASAP7_75t_R       3     two-input logic
AOI22x1_ASAP7_75t_R      1     set and clear terms, a mux
OAI22x1_ASAP7_75t_R      1     set and clear terms, a mux
XOR2x1_ASAP7_75t_R       1     compare, parity, toggle
SDFHx1_ASAP7_75t_L       2     status or state bit
ICGx2_ASAP7_75t_L        1     a gated clock for new flops
TIELOx1_ASAP7_75t_L      2     tie-off of every spare input
======================== ===== ==================================

The inputs of the spare gates and the clock gate are tied low to one
tie cell, and the flops' D, SI and SE to the other. The flops' clock
pins are on clk from the start, so the clock tree builds them in as
sinks and a flop taken by an ECO already has a balanced ungated clock.
A flop tied low at its clock pin would stand in the timing as an
unclocked register, which sign-off's constraint check does not accept.
Outputs stay open. The spares add leakage and the clock load of 56
flops, and no spare output drives anything.

Spacing and count
-----------------

The islands stand on a grid of seven columns and four rows over the band
of the core above the macro row (27.4 um by 17.7 um), since the row of
register files along the south edge holds no standard cells. A grid
point that falls on a register file or within 3 um of one moves to the
nearest point outside. The spacing is chosen so that every standard cell
of the core lies within 30 um (Manhattan) of an island's centre,
including the north strip, the beat-select fences, the trackers, the
arbiter, the packer and the cells over the queue pairs, which the lowest
row reaches from 14.5 um above. A 30 um ECO wire on M2 to M4 adds under
10 ps at the slow corner.

In R8 to R11 the islands stood on a grid of seven columns and five rows
over the whole core (35 islands). A grid of six columns had left only
0.1 um of the reach spare at the core's corners (29.9 um on the placed
design of layout R8), so the grid has seven. On the compact outline four
rows suffice, and 28 islands of eighteen cells give 448 spare cells and
56 tie cells, 504 cells in all, 0.9% of the block's cells. The first
islands had two NAND2 and two NOR2 cells. The trial below needed three
NOR2 cells and both NAND2 cells of one island, so each island now has
three of each.

Placement and protection
------------------------

A flow stage after detailed placement creates the islands, each cell
named ``spare_<island>_<cell>_<n>`` (for example
``spare_i07_nand2_1``) and each tie net ``spare_<island>_tie_<n>``,
places each island's cells close together at its grid point, legalizes
them with the rest of the design, and fixes them (status FIRM). The
stage then marks the spare gates, the clock gate, the tie cells and the
tie nets dont_touch, so that repair, hold fixing and the bus layer
settings leave them alone. The spare flops are marked after the clock
tree is built, because a dont_touch flop stops the clock tree builder.
Fill goes only into empty sites.

Scan chains are stitched after global placement, before the islands
exist, so the spare flops are on no chain. The chain tracing of the
scan flush and the flow's chain count leave out flops named
``spare_*`` and report them apart.

Timing and equivalence see the spares as constant logic with open
outputs, and the flops as registers whose outputs reach nothing.

An own check (``make check_spares``) reads the routed database and the
placed one and fails if a spare is missing, has another master, has
moved, has an input that is not on its island's tie net, has an output
that drives a net, or is a flop whose clock pin is not on a net of the
clock tree, and if any standard cell lies farther than 30 um from an
island's centre. ``make check_spares_bad`` shows it failing on four
copies of the routed design: a spare moved by one site, a spare of
another size, a spare output on its tie net, and a reach of 10 um.

ECO stage
---------

An ECO is a committed change list, a text file of lines of four kinds:

============================ ==========================================
Line                         Effect
============================ ==========================================
``take SPARE``               the spare may be used; its pins stay tied
``net NAME``                 a new net
``connect INST PIN NET``     the pin joins the net (off its old net)
``disconnect INST PIN``      the pin leaves its net
============================ ==========================================

A NET may also be given as ``INST/PIN``, the net on that pin (for
example the clock leaf of a named register). A comment line
``# register SPARE NAME`` names the RTL register that a taken spare
flop stands for, so that equivalence can pair the two.

The stage ``eco`` reads the released routed database (``final.odb`` of
the flow's build folder) and the change list named by ECO_CHANGES, and
writes everything into its own folder (ECO_BUILD, ``build/eco/<name>``).
It never writes into the flow's build folder, and it stops unless the
base's DEF has the checksum that the release recorded. It lifts
dont_touch from exactly the spares that the list takes and their tie
nets, applies the lines in order, and sets dont_touch again. Every input
of a taken spare stays on its tie net until a ``connect`` moves it, and
the stage stops if any input pin of any instance is left without a net,
if any instance was created, removed, resized or moved, or if a spare
that was not taken lost its dont_touch. The nets whose pins changed lose
their wires, the global router routes them incrementally with each bus
on its planned layers, and the detailed router routes them. The routed
repair of the flow is not run, since it resizes and adds cells. The
stage then extracts the wires, reports timing at the slow and fast
corners, the router's check and the nets rerouted beyond the changed
ones, and writes the routed database, DEF, GDS (merged as the flow
merges it), netlist and SPEF.

A spare flop keeps the clock that the tree gives it, and its SE and SI
stay tied low: it is then on no scan chain, and the change list states
that the flop is not scanned. A change on ring_clk moves the flop's
clock pin to the leaf net of a named ring_clk register. A taken clock
gate gets its SE from scan_en.

An ECO has its own sign-off configuration with the block's limits and a
[frozen] table whose start is the released layout. Its check of the
database (the same cells in the same places, fill included) is
sign-off's own, so the project does not write one.

Base-layer check
----------------

``make check_eco_base`` compares the GDS of an ECO layout with the
released one. Every layer below M1 (the wells, diffusion, gate, local
interconnect and V0, the implant and threshold layers and the cell
boundary) must hold the same shapes in both, compared flat in both
directions, and a layer found in one file only fails. It is seen to
fail on two bad copies of the released GDS: one cell moved by one site,
and one cell swapped for another size. The comparison of masters,
locations and orientations in the database is left to sign-off's
[frozen] check, which the ECO's configuration runs.

Trial
-----

The stage is rehearsed on one trial change that is not released. The
trial changes the specification and RTL of a control unit, taken from
patches in ``eco/trial/`` and applied to a copy of the sources in the
trial's build folder. The changed RTL passes the testbench, the ECO
netlist is checked against the changed RTL by equivalence, and the ECO
layout passes the base-layer check, timing and the router's check. The
record is in runs/eco_trial.rst. The trial's patches no longer apply to
the RTL of release 2.0, so they, its change list and its sign-off
configuration are kept only in the commits of releases 1.1 and 1.2.

The trial adds a sticky frame error bit to the ring node, read and
cleared as STATUS bit 3. On the released layout R11 it took eight gates
and a flop, all from island i21, 20.9 um from the ring node, and touched
22 nets. The router moved the wires of three more nets and left no
violation. Worst slack at both corners did not change, and the path
through the new read-back gate kept 2.29 ns of setup slack on the ring
clock. The base-layer check and sign-off's frozen check found no change
below M1 and no cell moved or resized. The ECO netlist was proved equal
to the changed RTL, by the project's equivalence run once the change
list named the RTL register that the taken flop stands for, and by
sign-off against the changed RTL's synthesis. On the first spare-cell
layout, whose islands had two NOR2 cells, the change needed a third NOR2
from a second island, so every island now has three NOR2 and three
NAND2 cells.
