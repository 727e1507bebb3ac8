Speed grade runs
================

Layouts F1 to F8 take the compact layout of release 2.0 to 1,000 ps
(doc/speed_grade.rst). Each was built with ``make`` from the netlist that
synthesis gives at 1,000 ps (46,126 cells, 2.97% SLVT, against 45,150 at
1,176 ps), at 8 threads, each in a build folder of its own. Figures at the
clock tree and global route stages are the flow's own, on placement and
global-route parasitics at the slow corner. Routed figures are those of
the detailed route stage on its extracted wires.

Release 2.0's layout C6 at 1,000 ps
-----------------------------------

``scripts/timing/period_report.tcl`` timed C6 with the constraints at
1,000 ps and the extracted parasitics of run S14, one corner a session,
and ``scripts/timing/path_groups.py`` sorted the endpoints by cause
(``speed_grade/c6_1ns_groups.txt``, worst paths in
``speed_grade/c6_1ns_worst_paths_slow.rpt``). Sign-off's own timing of the
same layout (``signoff run signoff/iarb_fast.toml --only slack``) gave
-72.1 ps at SS, against -78.4 ps here. Its reference for the port budgets
and its reading of the parasitics differ slightly, and the worst path is
the same. The bus plan check at 1,000 ps found the header enqueue at
614 ps, over the 600 ps limit (``speed_grade/c6_1ns_bus_segments.txt``)::

    setup  pool line allocation     287 endpoints   4 failing   -78.4 ps
    setup  tracker row update     11694            45           -75.1
    setup  request ports           2860            16           -54.8
    setup  queue write and heads   1671             6           -50.6
    setup  arbiter grant            336           113           -45.2
    FAIL header enqueue: 1 segments over 600 ps, worst 614 ps

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 12 10 18

   * - Run
     - Change
     - Setup at CTS and GR (ps)
     - Setup routed (ps)
     - SLVT at GR
     - Outcome
   * - F1
     - constraints at 1,000 ps, nothing else
     - +61.2, +58.1
     - -
     - -
     - global route 1 track over
   * - F2
     - stations at the median width, M8 and M9 every 5.4 um, the threshold voltage step with its bound in seconds
     - +54.8, +50.8
     - +57.6
     - 5.25%
     - stopped in the reroute rounds
   * - F3
     - the step's bound in ps
     - +54.5, +50.1
     - -
     - 6.07%
     - judged at GR
   * - F4
     - M8 and M9 of 2.0 with a strap of the missing rail over three files
     - +37.3, +45.0
     - +59.4
     - 6.91%
     - 1 M9 spacing violation
   * - F5
     - the added straps 1.08 um clear of neighbours
     - +37.3, +45.0
     - +59.4
     - 6.91%
     - S15, all but record passed
   * - F6
     - repeaters BUFx4 every 130 um
     - -, +39.5
     - -
     - 6.96%
     - global route 1 track over
   * - F7
     - repeaters BUFx8 every 150 um
     - +52.9, +48.9
     - -
     - 6.84%
     - judged at GR
   * - F8
     - BUFx2 on the gate enable inputs, flops keep their flavor, routed hold margin 10 ps
     - +51.8, +63.3
     - +63.1
     - 4.59%
     - 169 bus nets off plan, stopped
   * - F9
     - F8 with BUFx4 every 150 um, as F5
     - +60.5, +68.5
     - +75.3
     - 4.73%
     - released


F1. The first run stopped at the floorplan's stations: three port
registers of channel 1 came out of synthesis as a stronger flop, and
the first register's width set the rows of the box. Counted at the median
width, the run reached the global route with the setup margin met, and
stopped on one track over the adjusted capacity of M5 at (114.0, 34.8)
um, above queue pair 0, with free tracks left.

F2. The threshold voltage step took its slack bound in seconds, where the
path search takes ps, so it changed only cells on failing paths: 53 at
the clock tree stage and none at the global route. Repair alone still met
the margin, with 5.25% SLVT cells, and the route closed with 0
violations. The M8 and M9 straps every 5.4 um took 1.2% of the M7
tracks of the global route (389,464 against 394,090) through their vias,
and the reroute rounds of the detailed route stage left 165, 147, 141,
150, 154 and 146 bus nets off their planned layers, where C6 ended at 0.
The run was stopped in its neighbour rounds.

F3. With the bound in ps, the step changed 501 cells at the clock tree
stage (-39.8 to -21.8 ps before repair) and 335 at the global route (+7.9
to +40.6 ps), for 6.07% SLVT cells. The leakage at the slow corner rose
from 2.64 to 2.74 mW across both stages.

F4. The denser M8 and M9 grid of F2 and F3 would have moved the supply
pins on which the chip's grid lands, so F4 keeps release 2.0's straps
and draws a strap of the missing rail over each file that lacks one.
The grid stage found three: VSS over pool file 2, and VDD over pool file 7
and over the east queue file (design review CR-3). The strap over pool
file 7 stood at the middle of the file's widest gap, 0.98 um from the VSS
strap beside it, and M9 wants 1.0 um beside a strap over 1 um wide. The
router left that one violation.

F5. The added straps keep 1.08 um from their neighbours. The reroute
rounds took the bus nets off their layers from 109 to 0. A whole sign-off
of F5 in the working folder (run S15, ``signoff run
signoff/iarb_fast.toml``) passed 28 checks and failed only its record
check, since runs/signoff.csv held no figures of the speed grade yet:
setup +63.4 ps at SS on ``req0_valid`` to the port data clock gate's
enable, hold +6.7 ps at FF on a scan link from an SLVT flop, drop 1.62%
on VDD and 1.43% on VSS, 177.2 mW on the workload. The review of the plan (design review SG-1 to
SG-5) read F5 and found the gate enables and the flops' hold.

F6. Repeaters of BUFx4 every 130 um, within the reach at the 100 ps
transition, left 190 repeaters to the stage on the pool read-out instead
of 118, and the global route overflowed by one track at F1's M5 edge.

F7. BUFx8 every 150 um holds the same transition and left the stage 118
repeaters. The global route ended with no overflow at +48.9 ps. It was
stopped in detailed routing when the review's fixes came in.

F8. The request valid inputs and flit_ready take a plain BUFx2, since
the tree clocks the gates that they enable 113 to 131 ps early; flops
keep their flavor in the threshold voltage step; the routed repair keeps
10 ps of hold. Before repair at the clock tree stage the worst slack was
-12.8 ps, against -47.2 ps on F5, and the step changed 580 cells. The
detailed route left 192 bus nets off their planned layers, and the
reroute rounds went 153, 149, 167, 157 and 169, then 161 and 265 in the
neighbour rounds, where F5 went from 109 to 0. The run was stopped.

F9. F8 with the BUFx4 repeaters of F5. The reroute rounds went from 3 to
0, and the layout routed with 0 violations, setup +75.3 ps and hold
+10.3 ps on the flow's extracted wires. BUFx8 was thus the cause of F8's
stray bus nets, and the bus plan keeps BUFx4 every 150 um with the
transition that it gives on M5 and M6 (doc/bus_plan.rst). The threshold
voltage step changed 461 cells at the clock tree stage (-15.5 to -0.8 ps
before repair) and 7 at the global route, for 4.73% SLVT cells, and the
leakage at the slow corner went from 2.64 to 2.68 mW.

V1. One attempt at the runs over the macro row (design review CR-1),
built on F5's settings in a folder of its own, gave every read data pin
of a register file and every write data pin of a queue file a BUFx3 of
its own after global placement, fixed in the first rows above its pair
within 11.5 um of the channel, so that the pin's wire climbs out of the
row instead of running along it. The global route was clean at setup
+49.1 ps and hold +9.5 ps. On the routed layout 71 nets ran more than
40 um over the row, worst 62.6 um, against 564 and 111.8 um on F5 by the
same count, but the detailed route left 537 bus nets off their planned
layers, where F5 left none. It was not taken, and the change is not in
the released flow.

The diagnosis on F5, counted once (564 nets over 40 um): 313 are pool
read-out bits, 125 queue heads, 89 header enqueue bits, 25 pool
addresses and enables and 12 queue write data nets, and most of each run
lies on M6 (405 nets) or M5 (156). Each run starts at a macro pin deep in
a pair channel and ends at a cell in the first rows above the row, far
along it: the first load of a pool read pin lies a median 56.5 um east,
and the write selects of all four queues stand together at x 107 to
111 um. M6 over the macros is nearly empty, and at x = 96.6 um 216 wires
cross on M6 inside the row against 144 on M6 and 135 on M4 in the band
above it up to y = 50 um. Three variants of V1 were routed: buffers on
every read and queue write pin placed after global placement (55 nets,
627 bus nets off plan), the same with the flow's later placement (V1 as
above), and read pins alone (202 nets, 510 off plan); with the buffers
placed before global placement the global route overflowed by 2 to 7
tracks. In each routed variant about 400 of the stray bus nets lay at x
96 to 122 um, y 30 to 52 um, where the crossing that the row had carried
now ran on M4 (135 to 217 wires) and pushed bus nets onto M3. Meeting the
40 um bound thus needs room for that crossing above queue pair 0 first,
by moving the queues' write selects and the read-out's first loads away
from it. Counted once, C6 of release 2.0 had 583 nets over 40 um, up to
101.0 um.

Repeaters and far-end transition
--------------------------------

Two findings of release 2.1 were taken up on F9. The repeater check held
118 planned cells on the pool read-out to 384 within 75%, and the
estimate behind the 384 had been run on F2's floorplan. The check now
counts what the long bits take from the planned cells and from
placement's repair together, and the estimate positions the floorplan's
cells as global placement starts them (Bus plan, section Repeaters).
Each layout was estimated on its own floorplan database with the tables
of its release, R11 with the areas that its plan gives in words (Areas
of layout R11 for the repeater estimate). Estimates and counts are in
``speed_grade/repeater_counts.txt``.

================= ========================== ===========================
Pool read-out, F9 before                     after
================= ========================== ===========================
counted           118 planned cells          366 repeaters on long bits
plan              384 within 75%, 96 to 672  384 within 15%, 327 to 441
estimate          on F2's floorplan          on F9's, 384
================= ========================== ===========================

On the pool read-out the estimate came within 3.9% of C6 and 4.7% of F9
routed, 8.3% of F9 placed, and 41% of R11, whose packer it stood where
the text of R11's plan puts it. On the header enqueue it gave 11 against
58 on F9 and 28 against 45 on C6, on the beat slices 38 against 33 and
11. The present netlist's own placement, built in the flow as it
stands, took 78, 11 and 346. Both buses stand open in tb/pending.

The far-end transition of the pieces that the planned repeater drives is
now measured by ``check_bus_plan_routed``. On F9, 100 of 119 pieces end
over 100 ps, worst 183 ps on M6 and 171 ps on M4, and M5 and M7 carry
none. Four trials (X1 to X4) took copies of F9's flow from its placed
design through the repeater stage, the clock tree and the global route
at four threads. Unchanged, the copy rebuilt F9's global route byte for
byte. X1 and X2 ran a trial version of the repeater stage that counted a
piece's east-west run at 1.5 and 2 times its length, X3 took BUFx8 every
150 um and X4 both BUFx8 and the 1.5 count. Each global route closed
without overflow. X1 and X4 were routed, in 1,159 s and 1,185 s. Their
first detailed routes were ended by a termination signal after 18
minutes and were run again with the same rounds. The figures are in
``speed_grade/far_end_transition.txt``.

===== ========= ============ ============= ============== =========
Trial Repeaters Setup, hold  Worst piece   Worst piece    Bus nets
                at global    at global     routed, M4 and off their
                route (ps)   route, M4 and M6 (ps)        layers
                             M6 (ps)
===== ========= ============ ============= ============== =========
F9    118       +68.5, +10.4 172, 153      171, 183       0
X1    375       +61.2, +10.5 117, 97       183, 149       224
X2    711       +71.6, +10.1 124, 97       not routed
X3    118       +63.3, +10.1 96, 86        not routed     169 on F8
X4    375       +56.8, +10.2 98, 88        132, 129       192
===== ========= ============ ============= ============== =========

X1 routed at +61.6 ps and +10.4 ps, X4 at +66.2 ps and +9.7 ps, both
with no router violation. Their reroute rounds went 162, 124, 128, 113,
95 and 114, then 138, 234 and 208 in the neighbour rounds (X1), and 195,
124, 120, 107, 95 and 55, then 41, 170 and 182 (X4). X3 is F8's setting.
None was taken, and the trial version of the stage is not in the flow.

Release
-------

F9 is the released layout. Run S16 rebuilt it from a fresh clone at six
threads byte for byte and signed it off, and run S17 released it
(runs/signoff_s16_s17.rst).

