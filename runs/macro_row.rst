Macro row runs
==============

Release 2.4 turns every register-file pair over (west macro R180, east
MX) so that the read pins face the band (doc/bus_plan.rst, section Macro
row). The layouts below were built from the working tree on the way to
commits 51252e9 (T1, T2), bc69178 (T3, T4), 2e918a6 (T5 to T7) and
ffea193 (T8 to T10), each in a build folder of its own at seven threads
(T1 to T4 at twelve up to the clock tree, T2's detailed route at
twelve, T9's at five). Figures at the global route are the flow's
own at the slow corner. Runs over the row on the guides come from
``make macro_runs_global_route``, which reads a guide as a wire along its
middle and counts a climb on two layers twice, so it reads longer than
the routed wires (T4: 43 nets on the guides, 12 routed). "Off plan"
counts the bus nets with wires off their planned layers after each
reroute round of the detailed route stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow, setup, hold at global route
     - Result
   * - T1
     - pairs turned over, a mask tie for each macro, 90% of M6 over the
       queue macros held back (plan of e22a4c6)
     - 607, not timed
     - not routed; 589 tracks of overflow on M6 over the queue macros at
       y 17 to 21 um, the write pins' height (design review MR-2)
   * - T2
     - T1 without the M6 cut
     - 0, +58.9, +10.1
     - not routed; 147 nets over 40 um on the guides, 76 of them
       header bits from selects above queue pairs 0 and 1 to the write
       pins of queue pairs 2 and 3; no read pin among them
   * - T3
     - T2 with a mouth repeater on every queue write pin driven from
       beyond its pair
     - 5, +61.0, +10.1
     - not routed; the header runs gone from the guides (76 nets over
       40 um, all climbs); the repair had given each of the 1,024 mask
       pins its own tie (RSZ-9912), 64 wires down each channel, and the
       overflow lay on M7 under the macro straps at the channel tops
   * - T4
     - T3 with the mask ties held from the repair
     - 0, +61.8, +9.7
     - off plan 438, 391, 371, 342, 328, 321, 278, 310 n, 580, 455,
       436, 414, 395, 363; routed runs over 40 um: 12 (the four west
       pool files' mask ties, 74 to 104 um, six pool read-out chain
       pieces on M6 under the pool row's top, 42 to 50 um, and pool pair
       3's two clocks, 45 um); 336 nets off plan in the last database,
       262 of them at x 80 to 100 um and y 30 to 60 um (162 beat
       slices, 95 header enqueue, 67 pool read-out bits)
   * - T5
     - T4 without the queue mouths; the gaps between all pairs closed on
       M2, M4 and M6 up to the macros' top; the clock gates one buffer
       up and their pin wires on a wide rule
     - 4, +62.8, +7.1
     - not routed; 1,842 hold buffers at the global route (T4: 301)
   * - T6
     - T5 with the gates at the leaf level again
     - 1, +56.5, +4.9
     - not routed; 2,595 hold buffers, the wide rule taken as narrow by
       the estimate, which then clocks the macros late
   * - T7
     - T6 without the wide rule, a mask tie for every 4 pins
     - 0, +59.2, +8.7
     - off plan 704, 608, 610 n; stopped. 27 nets over 40 um on the
       guides, all climbs (T4: 43 on the guides, 12 routed)
   * - T8
     - T7 with only the gaps between queue pairs closed
     - 0, +51.7, +10.2
     - off plan 695, 635, 586 n; stopped. Guides at x = 96.6 um: 569 on
       M6, 759 on M4 and 231 on M2 in the band, 25 in the row
   * - T9
     - T8 with no gap closed
     - 0, +67.0, +9.7
     - off plan 453, 414, 400, 392; stopped. 99 nets over 40 um on the
       guides, 60 of them header bits to queue pairs 2 and 3
   * - T2 routed
     - T2's global route, detailed
     - as T2
     - off plan 439, 412, 374; stopped
   * - T10
     - T8 with the pool pairs upright (MY and R0) and only the queue
       pairs turned
     - 0, +61.7, +3.9
     - off plan 368, 242, 209, 195, 186, 188 n, 526, 366, 316, 262,
       243, 212; stopped
   * - B12 again
     - release 2.3's flow (2e24624) rebuilt on the same machine
     - 0, not read, +10.1 (962 hold buffers)
     - off plan 217, 65, 34, 11, 9, 8, 5, 2, as B12 in 2.3

The turned row did what the plan asked of it at the row: on the routed
T4 only 12 nets ran over 40 um, all climbs or pieces beside the row,
and on the guides of T7 to T10 no read pin and at most one header bit
lay over the limit. It did not route. Every turned layout, with the
header's runs taken off the row by mouth repeaters, by closed gaps or
not at all, started the detailed route with 368 to 704 bus nets off
their layers and stayed over 180 after the reroute rounds, where 2.3's
flow, rebuilt alongside, reached 2. On T4's last database 336 nets were
off plan, 262 of them within x 80 to 100 um and y 30 to 60 um, above
pool pair 3 and at the crossing, nearly all by short M3 jogs (bus plan
check, routed rule of layers). No turned layout was taken.

Clock pins of the routed T4, ``scripts/check_clocks.tcl`` on its filled
DEF:

========= ================================ ============================
Corner    Macro clock pins from the mean   Largest macro pin slew
========= ================================ ============================
slow      34.2 to 54.8 ps (window 50)      73.6 ps
typical   23.9 to 41.9 ps                  55.2 ps (limit 60)
fast      18.4 to 36.6 ps                  46.4 ps
========= ================================ ============================

Not run: the routed checks on any turned layout but T4's runs over the
row and clocks, power, drop and sign-off on any turned layout, and the
foot rows for the clock gates of design review MR-1.
