Bus closure runs
================

Release 2.3 takes layout W6 of release 2.2 to the bus plan's rules
(doc/bus_plan.rst, section Closure of the bus rules). The diagnosis of W6
is in ``runs/bus_closure/``, each file with its generator in its first
line:

- ``pieces_w6.txt``, ``pieces_whatif_w6.txt``, ``test_wires.txt`` and
  ``reach_extracted.txt``: the 111 pieces of the pool read-out's planned
  BUFx4, their wire per layer and vias, extraction's figures on test
  wires, and the reach of BUFx4, BUFx8 and BUFx12f on the static timer
  with the extracted figures.
- ``macro_runs_w6.txt``, ``header_enqueue_w6.txt`` (and its placed
  twin), ``crossing_w6.txt``, ``crossing_guides_w6.txt`` and
  ``density_w6.txt``: the 562 runs over the row by group, the write
  selects and the header enqueue's long bits, the wires and route guides
  that cross x = 96.6 um, and the cell density above queue pair 0.
- ``w6_routed_rebuild.txt``: the routed bus plan check and the runs over
  the row of W6 rebuilt from commit 541c45b, for the release notes'
  table of 2.3 beside 2.2.

On W6, 305 wires crossed x = 96.6 um inside the macro row (264 of them
pool read-out bits on M6) and 1,668 in the band above it. The header
enqueue's 108 long bits ran from the port registers of channels 0 and 1
to the write selects, which placement put above queue pairs 0 and 1, and
took 254 repair inverters and 18 repair buffers from placement's repair.

Layouts
-------

Each layout was built with ``make`` from its own commit in a build folder
of its own, at six to eight threads. Figures at the global route are the
flow's own at the slow corner. "Off plan" counts the bus nets with wires
off their planned layers after each reroute round of the detailed route
stage (n marks a round that took the neighbours' wires too). Routed
figures of the rules are those of ``check_bus_plan_routed`` and
``check_macro_runs`` on the routed layout. Layouts that were stopped
were judged on their figures up to there and their databases were
dropped.

.. list-table::
   :header-rows: 1
   :widths: 6 38 16 40

   * - Layout
     - Change
     - Global route: overflow, setup, hold (ps)
     - Outcome
   * - B0
     - the plan's trial placement (BUFx4 every 100 um east-west and
       150 um north-south) with M6 cut by 90% over the macro row
     - 1,441, +40.5, +10.1
     - overflow on M6 over the row at the pin escapes; the cut is not in
       the flow
   * - B1
     - the plan as first committed: BUFx8 every 75 and 90 um, mouths,
       row buffers, each queue's write selects fenced over its pair
     - 0, +52.8, +9.8
     - detailed route from 103,537 violations; off plan 428, 375, 382 n,
       433; stopped (review BC-1 to BC-4)
   * - B2
     - only the chained buses and queue heads held from placement's
       repair, queue fences 12 um deep and 2 um in, planned cells fixed
     - 0, +40.4, +10.0
     - detailed route from 167,724 violations, 34,821 after five
       iterations; stopped
   * - B3
     - B2 with the header enqueue chained east-west first
     - 18, +49.0, +9.5
     - not routed; the overflow lay in the north band at x 110 to
       140 um
   * - B4
     - no queue fences (east-west first as B3 gave 8 tracks of
       overflow; north-south first below)
     - 0, +69.1, +9.2
     - off plan 290, 189, 191 n, 421, then 299 to 152 and 256 after
       fourteen rounds, 234 at the end; 180 of them on BUFx8 outputs,
       most at x 100 to 120 um, y 40 to 60 um
   * - B5
     - B4 with a mouth repeater on every read pin and every queue write
       pin
     - 0, +54.4, +7.5
     - off plan 469, 430, 430 n, 652; stopped
   * - B6
     - B4 with no chain point over queue pair 0 up to 31 um, that band
       at 40% density up to 30 um, header enqueue and beat slices every
       90 and 100 um
     - 0, +58.0, +10.1
     - off plan 183 down to 31, then 35 n, 340, 199, 210 n, 367, 257,
       228, 105 at the end; 10 pieces over 100 ps (133 ps), 182 runs
       over 40 um (94.7 um)
   * - B7
     - B6 with BUFx4 on every chain (75 and 80 um, 65 and 70 um on the
       pool read-out)
     - 1, +63.3, +9.2
     - not routed
   * - B8
     - B6 with chain points lifted out of the pool select fences, and
       neighbour rounds taking wires within 0.5 um instead of 2 um
     - 0, +53.5, +9.7
     - off plan 230, 78, 35, 12, 15 n, 59 down to 3; setup +64.5, hold
       +10.2 routed; 8 pieces over 100 ps (135 ps), 187 runs over
       40 um (84.8 um)
   * - B9
     - B8 with mouths at any distance and on the queue write pins
       driven from beyond their pair
     - 1, +60.0, +8.6
     - not routed; one M5 track over at the top of pool pair 1's
       channel
   * - B10
     - B8 with mouths on queue write pins driven from more than 10 um
       beyond their pair
     - 15, +57.6, +9.6
     - not routed; overflow at the pool channels' mouths and above pool
       pairs 2 and 3
   * - B11
     - B8 with the header enqueue and beat slices every 75 and 90 um
     - 0, +64.4, +9.7
     - off plan 225, 66, 19, 9, 10 n, 76, 29, 31 n, 269, 99; stopped
   * - B12
     - B11 with chains towards macro write pins east-west first
     - 0, +64.4, +10.1
     - off plan 217, 65, 34, 11, 9, 8, 5, 2, 0; setup +65.6, hold
       +10.1 routed; 24 pieces over 100 ps (133 ps), 84 runs over
       40 um (63.9 um)
   * - B13
     - B11 with a mouth repeater on every pool and queue read pin
     - 0, +68.6, +9.7
     - not routed
   * - B14
     - B12 with a mouth repeater on every pool and queue read pin
     - 2, +65.8, +8.9
     - not routed
   * - B16
     - B12 with a mouth repeater on every queue read pin
     - 17, +68.0, +9.5
     - not routed

B12 is the released flow. Its repeater ECO stage, run on B12's filled
layout, found 38 pieces over 95 ps on the bus plan check's extraction
(24 over 100 ps), gave each a BUFx8 halfway to its slowest load, and
routed them with 26, 11, 5, 4, 2 and 1 bus nets off plan in its rounds
and none at the end. The routed bus plan check then passed every rule:
no piece over 100 ps (worst 96 ps on M4), no wire off a planned layer
outside the match rule, and every count within its plan. The runs over
the row stayed at 84. A first version of the stage measured the pieces
with the router's own extraction (58 ps on a piece that the check puts
at 122 ps) and then with an extraction that left out the vias'
resistance (86 ps); the stage now extracts as the check does.

The flow of each layout is in the history: B1 at c64d4c2, B2 at b373d1e,
B4 at d5ca1c9, B5 at 5d80a66, B6 at a945487, B7 at ff97130, B8 at 9c676fb,
B9 at c0e6b3a, B10 at 4d60854, B11 at 875cca6, B12 at f9a70bb, B13 at
31ac1f9, B14 at 4a4c6fa and B16 at 22f1553. B0 and B3, and B4 with the
header enqueue east-west first, ran from the working tree on the way to
commits c64d4c2 and c6c2ec6 and were not committed as run. A layout B15
repeated B12 by mistake and was stopped.
