Layer ranges for the long buses
===============================

The bus plan put the long buses on M6 and M7, and the first routed
layouts used every layer from M2 to M7 for every bus, because the flow
gives all signal nets one range. A trial gave each bus its own range with
the router's per-net layer command, set after the clock tree and again
before the global route, from the same net queries as the bus plan check.
All trials ran from the frozen outline's netlist (folder flow_layers).

=========================================================  =============================
Ranges                                                      Global route overflow
=========================================================  =============================
as planned, channel bus M4-M5                               14, north edge (x 53 to 89)
short buses M2-M5                                           5, north edge on M2, M4, M7
channel bus M2-M6                                           1, M6 at (82.6, 116.3)
channel bus free, long buses M6-M7                          3, M7 at (128 to 146, 76 to 82)
long buses M5-M7, tracker M4-M6, queue heads M4-M7,         0
short buses M2-M5
=========================================================  =============================

The last set routed with no overflow and no router markers, setup WNS
+66.2 ps and hold WNS +5.5 ps, with a detailed route of 592 s against
86 s without ranges. The bus plan check on it kept every segment within
its share (worst header enqueue 591 ps of 706), and the long buses moved
up: the beat slices ran 98% on M5 to M7 and the header enqueue 97%. Six
buses still failed the check's layer rule against the plan as written,
and 896 nets of the pool read-out also belong to the packer buses through
the bypass, so one range can't serve both.

The same hook, committed and run again from a clean folder (flow_hook),
ended its global route with one track of overflow, and the flow stops
there. The hook was taken out again (commit 6fbc01c) so that the layout
in sign-off is the one that the committed flow builds. The layer rule of
the bus plan stays open (signoff/pending).

Second plan: grid, stations and ranges
--------------------------------------

The bus plan was then built into the flow (commits 537c990 to a264f3c):
core straps spaced for the upper tracks, the station registers fixed in
boxes under their pins, the beat selects fenced over their pool pairs, a
repeater stage, and each bus's range taken from the plan's table. Every
trial below ran from an empty folder on the synthesized netlist of the
frozen outline, and was judged at global route first. G1 to G9 stopped at
global route, whose overflow is given in gcells with the layer and place
of most of it.

=====  ===============  =========  ==========  =======  =============================================
Run    Station boxes    Long       M2 reserve  Select   Result
                        buses                  fences
=====  ===============  =========  ==========  =======  =============================================
G1     16 um, 50%       M5-M7      10%         no       121, M2 in the north strip at x 89 to 95
G2     16 um, 50%       M6-M7      10%         no       215, M2 158 and M4 31, same place
G3     24 um, 35%       M5-M7      10%         no       117, M2 94
G4     24 um, 35%       M6-M7      10%         no       139, M2 109
G5     36 um, 25%       M6-M7      10%         no       12, M2 7
G6     24 um, 35%       M6-M7      none        no       56, M4 28 and M6 24
G7     36 um, 25%       M6-M7      none        no       6, M6 4
G8     36 um, 25%       M6-M7      10%         yes      6
G9     36 um, 25%       M6-M7      none        yes      1, M7; a full global route of the repaired
                                                        design cleared it
R4     36 um, 25%       M6-M7      none        yes      global route clean; the router left 210,000
                                                        markers after its first pass and 118,000
                                                        after six, nearly all M6 shorts at x 60 to
                                                        140 um; stopped
R5     36 um, 25%       M5-M7      none        yes      routed clean, detailed route 650 s; setup
                                                        +9.9 ps, hold +6.3 ps
R6     36 um, 25%       M4-M7      none        yes      routed clean, detailed route 53 s; setup
                                                        +52.2 ps, hold +8.8 ps
=====  ===============  =========  ==========  =======  =============================================

The congestion of G1 to G4 sat in the channel 2 box, where the placer had
put the 4:1 beat selects of every pool pair, since their inputs come from
all four channels. Lowering the registers' density, dropping the M2
reserve and fencing the selects over their pairs each took a share of it.
The last gcell of G9, like the one or two of three more trials (long
buses on M5 to M7 with and without the M2 reserve, and an M7 reserve of
20%), lay in the repair's incremental routes, and the flow now routes the
repaired design again from scratch. The global route
of R4 was clean, but the router could not fit the long buses' east-west
runs on M6 alone, as the track count in the bus plan shows. R5 routed
with M5 to M7 only after long wrong-way runs, and R6, with M4 added,
routed in a twelfth of the time with 42 ps more setup slack. The plan was
changed to M4 to M7 for the long buses. Figures are the flow's own, on
extracted wires at the slow corner for setup and at both corners for
hold.
