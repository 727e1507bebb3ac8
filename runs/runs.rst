Runs
====

Each row is one layout run at the slow corner (SS, 5% OCV, 35 ps setup
uncertainty). Placement rows use ideal clocks and the global router's
estimate of congestion. Area is the core outline. A record of each run
that decided something is linked from its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
     - Record
   * - P1
     - e03c2f1
     - detailed placement
     - -37.9
     - -47.8
     - -7.9
     - 0
     - not routed
     - 48,837
     - 202.2 x 112.3
     - `tracker_path <tracker_path.rst>`_
   * - P2
     - c651a4d
     - detailed placement
     - +76.7
     - 0
     - -7.7
     - 0
     - not routed
     - 51,797
     - 205.1 x 113.9
     - `tracker_path <tracker_path.rst>`_, `sizing <sizing.rst>`_
   * - P3
     - c651a4d, depth 30
     - detailed placement
     - +70.1
     - 0
     - -7.9
     - 0
     - not routed
     - 49,363
     - 202.0 x 112.3
     - `sizing <sizing.rst>`_
   * - P4
     - c651a4d, depth 31
     - detailed placement
     - +77.6
     - 0
     - -7.4
     - 0
     - not routed
     - 50,400
     - 203.2 x 113.1
     - `sizing <sizing.rst>`_

   * - R1
     - c0054cf
     - global route (stopped)
     - not timed
     - not timed
     - not timed
     - 5
     - not routed
     - 50,635 placed
     - 214.8 x 119.6
     - `outline <outline.rst>`_
   * - R2
     - c0fa116
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 98
     - not counted
     - 214.8 x 119.6
     - `outline <outline.rst>`_
   * - R3
     - 33c9850
     - final
     - +76.3
     - 0
     - +7.3
     - 0
     - 0
     - 56,460
     - 214.8 x 119.6
     - `outline <outline.rst>`_
   * - L1
     - 9fb68d8, trial hook
     - final
     - +66.2
     - 0
     - +5.5
     - 0
     - 0
     - not counted
     - 214.8 x 119.6
     - `layers <layers.rst>`_
   * - L2
     - 9fb68d8
     - global route (stopped)
     - not timed
     - not timed
     - not timed
     - 1
     - not routed
     - not counted
     - 214.8 x 119.6
     - `layers <layers.rst>`_
   * - S2
     - ebbbaf6, layout R3
     - sign-off
     - +97.8
     - 0
     - +4.8
     - 0
     - 0
     - 56,460
     - 214.8 x 119.6
     - `signoff_s2 <signoff_s2.rst>`_
   * - R4
     - a264f3c, long buses M6-M7
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 118,000 after six passes
     - not counted
     - 214.8 x 119.6
     - `layers <layers.rst>`_
   * - R5
     - a264f3c, long buses M5-M7
     - final
     - +9.9
     - 0
     - +6.3
     - 0
     - 0
     - not counted
     - 214.8 x 119.6
     - `layers <layers.rst>`_
   * - R6
     - a264f3c
     - final
     - +52.2
     - 0
     - +8.8
     - 0
     - 0
     - not counted
     - 214.8 x 119.6
     - `layers <layers.rst>`_
   * - S4
     - a264f3c, layout R6
     - sign-off (stopped)
     - passed
     - 0
     - passed
     - 0
     - 0
     - not counted
     - 214.8 x 119.6
     - `signoff_s4_s6 <signoff_s4_s6.rst>`_
   * - R7
     - 156ac94
     - final
     - +87.1
     - 0
     - +9.9
     - 0
     - 0
     - 59,154
     - 214.8 x 119.6
     - `signoff_s4_s6 <signoff_s4_s6.rst>`_
   * - S5
     - 156ac94, layout R7
     - sign-off
     - +98.4
     - 0
     - +9.2
     - 0
     - 0
     - 59,154
     - 214.8 x 119.6
     - `signoff_s4_s6 <signoff_s4_s6.rst>`_
   * - R8
     - ce5536e
     - final
     - +87.1
     - 0
     - +9.9
     - 0
     - 0
     - 59,154
     - 214.8 x 119.6
     - `signoff_s4_s6 <signoff_s4_s6.rst>`_
   * - S6
     - 82a4f74, layout R8
     - sign-off
     - +98.4
     - 0
     - +9.2
     - 0
     - 0
     - 59,154
     - 214.8 x 119.6
     - `signoff_s4_s6 <signoff_s4_s6.rst>`_
   * - R9
     - 822dc69
     - final
     - +53.3
     - 0
     - +9.2
     - 0
     - 0
     - 58,564
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - A
     - 822dc69, one hold pass
     - final
     - +73.0
     - 0
     - +8.8
     - 0
     - 0
     - 58,378
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - B
     - 822dc69, no spares
     - final
     - +76.0
     - 0
     - +8.2
     - 0
     - 0
     - 58,641
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - C
     - 822dc69, inputs padded
     - final
     - +35.3
     - 0
     - +9.8
     - 0
     - 0
     - 58,424
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - R10
     - 0432928
     - final
     - +127.5
     - 0
     - +9.7
     - 0
     - 0
     - 58,703
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - S8
     - 0432928, layout R10
     - sign-off
     - +143.8
     - 0
     - +8.5
     - 0
     - 0
     - 58,703
     - 214.8 x 119.6
     - `signoff_s8_s10 <signoff_s8_s10.rst>`_
   * - R11
     - 578825b
     - final
     - +92.4
     - 0
     - +9.0
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `hold_placement <hold_placement.rst>`_
   * - S9
     - 30020e7, layout R11
     - sign-off
     - +117.3
     - 0
     - +8.4
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `signoff_s8_s10 <signoff_s8_s10.rst>`_
   * - S10
     - c61fa46, layout R11
     - release sign-off
     - +117.3
     - 0
     - +8.4
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `signoff_s8_s10 <signoff_s8_s10.rst>`_
   * - E4
     - 374eb16, ECO on R11
     - quiesce ECO, routed
     - +77.4
     - 0
     - +9.0
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `eco_quiesce <eco_quiesce.rst>`_
   * - S11
     - 6b3580a, R11
     - sign-off of release 1.1
     - +117.3
     - 0
     - +8.4
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `signoff_s11_s12 <signoff_s11_s12.rst>`_
   * - S11
     - 6b3580a, ECO on R11
     - sign-off of the quiesce ECO
     - +101.8
     - 0
     - +8.3
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `signoff_s11_s12 <signoff_s11_s12.rst>`_
   * - S12
     - 6b3580a, ECO on R11
     - release sign-off of the ECO
     - +101.8
     - 0
     - +8.3
     - 0
     - 0
     - 58,916
     - 214.8 x 119.6
     - `signoff_s11_s12 <signoff_s11_s12.rst>`_

   * - G1
     - 8cb03e9, working tree
     - global route (stopped)
     - +74.1
     - 0
     - +9.8
     - 1
     - not routed
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - G5
     - working tree, reserve 0.20 / 0.05
     - global route
     - +82.3
     - 0
     - +9.8
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C1
     - working tree (G5)
     - final
     - +90.7
     - 0
     - +8.9
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - T1
     - C1
     - sign-off, timing, IR and layout groups
     - +105.5
     - 0
     - +8.5
     - 0
     - not run
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C2
     - working tree, flit on M2 to M7
     - final
     - +79.9
     - 0
     - +10.5
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C3
     - working tree, six reroute rounds
     - final
     - +80.1
     - 0
     - +10.5
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C4
     - working tree, M6 blocked at macro backs, read buffers
     - final
     - +84.1
     - 0
     - +9.5
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C5
     - d2d7873
     - detailed route (stopped)
     - +105.9 (global route)
     - 0
     - +9.4 (global route)
     - 0
     - not counted
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - C6
     - c29d729
     - final
     - +80.1
     - 0
     - +10.5
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `compact <compact.rst>`_
   * - S13
     - eb5f4e9, layout C6
     - sign-off
     - +103.9
     - 0
     - +9.7
     - 0
     - 0
     - 58,841
     - 191.6 x 106.4
     - `signoff_s13_s14 <signoff_s13_s14.rst>`_
   * - S14
     - eb5f4e9, layout C6
     - release sign-off
     - +103.9
     - 0
     - +9.7
     - 0
     - 0
     - 58,841
     - 191.6 x 106.4
     - `signoff_s13_s14 <signoff_s13_s14.rst>`_
   * - F1
     - 3f2496d
     - global route, stopped
     - +58.1
     - 0
     - +10.1
     - 1
     - not routed
     - 60,452
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F2
     - ae1b7fb
     - detailed route, stopped in its reroute rounds
     - +57.6
     - 0
     - +9.4
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F3
     - ae1b7fb with the fix of 58102ae
     - global route
     - +50.1
     - 0
     - +9.2
     - 0
     - not routed
     - 60,650
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F4
     - 58102ae
     - detailed route, stopped
     - +59.4
     - 0
     - +7.0
     - 0
     - 1
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F5
     - 5523edf
     - final
     - +59.4
     - 0
     - +7.0
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - S15
     - 5523edf, layout F5
     - sign-off in the working folder
     - +63.4
     - 0
     - +6.7
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F6
     - 3eab8ec
     - global route, stopped
     - +39.5
     - 0
     - -
     - 1
     - not routed
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F7
     - 130ca50
     - detailed route, stopped
     - +48.9
     - 0
     - +10.0
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F8
     - 11f3255
     - detailed route, stopped in its reroute rounds
     - +63.1
     - 0
     - +9.7
     - 0
     - not counted
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - F9
     - faee16a
     - final
     - +75.3
     - 0
     - +10.3
     - 0
     - 0
     - 59,478
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - S16
     - 7824279, layout F9
     - sign-off
     - +77.0
     - 0
     - +9.4
     - 0
     - 0
     - 59,478
     - 191.6 x 106.4
     - `signoff_s16_s17 <signoff_s16_s17.rst>`_
   * - S17
     - 55252a6, layout F9
     - release sign-off
     - +77.0
     - 0
     - +9.4
     - 0
     - 0
     - 59,478
     - 191.6 x 106.4
     - `signoff_s16_s17 <signoff_s16_s17.rst>`_
   * - W0
     - 3a5e759, layout F9
     - power check alone
     - -
     - -
     - -
     - -
     - -
     - 59,478
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W1
     - 9651fa6 and the clock tree stage of 6f9cbcc
     - final, 374 bus nets off plan
     - +64.2
     - 0
     - +10.2
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W2
     - W1 with the gates one level up
     - detailed route, stopped
     - +56.5 (global route)
     - 0
     - +10.1
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W3
     - W1 with ICGx8DC
     - global route
     - +64.3
     - 0
     - +5.9
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W4
     - 40f7284
     - detailed route, stopped in its reroute rounds
     - +63.5 (global route)
     - 0
     - +9.5
     - 0
     - not counted
     - not counted
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W5
     - W4 with the gates one level up
     - global route
     - +64.4
     - 0
     - +10.0
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - W6
     - a63fd50
     - final
     - +73.2
     - 0
     - +10.0
     - 0
     - 0
     - 58,539
     - 191.6 x 106.4
     - `power_recovery <power_recovery.rst>`_
   * - S18
     - a63fd50, layout W6
     - sign-off
     - +74.8
     - 0
     - +9.7
     - 0
     - 0
     - 58,539
     - 191.6 x 106.4
     - `signoff_s18_s20 <signoff_s18_s20.rst>`_
   * - S19
     - 541c45b, layout W6
     - sign-off
     - +74.8
     - 0
     - +9.7
     - 0
     - 0
     - 58,539
     - 191.6 x 106.4
     - `signoff_s18_s20 <signoff_s18_s20.rst>`_
   * - S20
     - 316c404, layout W6
     - release sign-off
     - +74.8
     - 0
     - +9.7
     - 0
     - 0
     - 58,539
     - 191.6 x 106.4
     - `signoff_s18_s20 <signoff_s18_s20.rst>`_
   * - X1
     - 7824279, F9 placed
     - final, 224 bus nets off plan
     - +61.6
     - 0
     - +10.4
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - X2
     - 7824279, F9 placed
     - global route
     - +71.6
     - 0
     - +10.1
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - X3
     - 7824279, F9 placed
     - global route
     - +63.3
     - 0
     - +10.1
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - X4
     - 7824279, F9 placed
     - final, 192 bus nets off plan
     - +66.2
     - 0
     - +9.7
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `speed_grade <speed_grade.rst>`_
   * - B1
     - c64d4c2, netlist of 2.2
     - detailed route, stopped in its reroute rounds (433 bus nets off plan)
     - +52.8
     - 0
     - +9.8
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B2
     - b373d1e
     - detailed route, stopped after five iterations
     - +40.4
     - 0
     - +10.0
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B4
     - d5ca1c9
     - routed, 234 bus nets off plan
     - +69.0
     - 0
     - +10.1
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B5
     - 5d80a66
     - detailed route, stopped in its reroute rounds (652 off plan)
     - +54.4
     - 0
     - +7.5
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B6
     - a945487
     - routed, 105 bus nets off plan
     - +68.0
     - 0
     - +10.2
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B8
     - 9c676fb
     - routed, 3 bus nets off plan
     - +64.5
     - 0
     - +10.2
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B11
     - 875cca6
     - detailed route, stopped in its reroute rounds (269 off plan)
     - +64.4
     - 0
     - +9.7
     - 0
     - not routed
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - B12
     - f9a70bb
     - routed, 0 bus nets off plan; repeater ECO run on it
     - +65.6
     - 0
     - +10.1
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `bus_closure <bus_closure.rst>`_
   * - S21
     - 5b8bdd5, layout B12
     - sign-off
     - +73.6
     - 0
     - +9.5
     - 0
     - 0
     - not counted
     - 191.6 x 106.4
     - `signoff_s21_s25 <signoff_s21_s25.rst>`_
   * - S22
     - fc0a74f, B12 with the repeater ECO
     - sign-off
     - +73.9
     - 0
     - +3.5
     - 0
     - 0
     - 60,401
     - 191.6 x 106.4
     - `signoff_s21_s25 <signoff_s21_s25.rst>`_
   * - S24
     - 51fcae3, B12 with the repeater ECO
     - sign-off
     - +73.9
     - 0
     - +3.5
     - 0
     - 0
     - 60,401
     - 191.6 x 106.4
     - `signoff_s21_s25 <signoff_s21_s25.rst>`_
   * - S25
     - 51fcae3, B12 with the repeater ECO
     - release sign-off
     - +73.9
     - 0
     - +3.5
     - 0
     - 0
     - 60,401
     - 191.6 x 106.4
     - `signoff_s21_s25 <signoff_s21_s25.rst>`_
   * - T1
     - 51252e9 (tree), turned row, M6 cut
     - global route
     - -
     - 0
     - -
     - 607
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - T2
     - 51252e9 (tree), turned row
     - global route; detailed, stopped
     - +58.9
     - 0
     - +10.1
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - T4
     - bc69178, turned row, queue mouths
     - filled
     - +61.8
     - 0
     - +9.7
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - T7
     - 2e918a6 (tree), all gaps closed
     - detailed, stopped
     - +59.2
     - 0
     - +8.7
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - T8
     - ffea193 (tree), queue gaps closed
     - detailed, stopped
     - +51.7
     - 0
     - +10.2
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - T10
     - ffea193 (tree), queue pairs turned
     - detailed, stopped
     - +61.7
     - 0
     - +3.9
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `macro_row <macro_row.rst>`_
   * - S26
     - ffea193, 2.3 up to fill, ECO with hold
     - sign-off
     - +73.4
     - 0
     - +9.95
     - 0
     - 0
     - 60,410
     - 191.6 x 106.4
     - `signoff_s26_s27 <signoff_s26_s27.rst>`_
   * - S27
     - 608681d in the clone of S26
     - release sign-off
     - +73.4
     - 0
     - +9.95
     - 0
     - 0
     - 60,410
     - 191.6 x 106.4
     - `signoff_s26_s27 <signoff_s26_s27.rst>`_
   * - K1
     - 884b171, reset fix
     - global route, stopped
     - +44.1
     - 0
     - +9.6
     - 1
     - not routed
     - -
     - 191.6 x 106.4
     - `reset_fix <reset_fix.rst>`_
   * - K2
     - 2c14100, spread rounds
     - repeater ECO
     - +63.9
     - 0
     - +10.1
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_fix <reset_fix.rst>`_
   * - K3
     - 2c14100, overflow accepted
     - detailed, stopped
     - +44.1
     - 0
     - +9.6
     - 1
     - -
     - -
     - 191.6 x 106.4
     - `reset_fix <reset_fix.rst>`_
   * - K4
     - 8cf44a0, repeater margin
     - repeater ECO
     - +71.7
     - 0
     - +10.1
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_fix <reset_fix.rst>`_
   * - K5
     - 3b8a4c1, output gate chains
     - repeater ECO
     - +71.8
     - 0
     - +10.3
     - 0
     - 0
     - 60,288
     - 191.6 x 106.4
     - `reset_fix <reset_fix.rst>`_
   * - S28
     - 3b8a4c1, layout K5
     - sign-off
     - +71.1
     - 0
     - +9.90
     - 0
     - 0
     - 60,288
     - 191.6 x 106.4
     - `signoff_s28_s29 <signoff_s28_s29.rst>`_
   * - S29
     - 0aa07d7 on a copy of S28's build
     - release sign-off
     - +71.1
     - 0
     - +9.90
     - 0
     - 0
     - 60,288
     - 191.6 x 106.4
     - `signoff_s28_s29 <signoff_s28_s29.rst>`_
   * - N1
     - uncommitted, on c683085
     - reset ECO
     - +27.3
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - N2
     - uncommitted, on ba32b19
     - reset ECO
     - +64.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - N3
     - uncommitted, on ba32b19
     - reset ECO
     - +64.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - N4
     - 2210a78
     - reset ECO
     - +64.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - S30
     - 2210a78, layout N4
     - sign-off, stopped
     - +73.9
     - 0
     - +9.30
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `signoff_s30_s32 <signoff_s30_s32.rst>`_
   * - N5
     - uncommitted, on 2210a78
     - reset ECO
     - +64.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - N6
     - bb63491
     - reset ECO
     - +64.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - 191.6 x 106.4
     - `reset_eco <reset_eco.rst>`_
   * - S31
     - bb63491, layout N6
     - sign-off
     - +73.6
     - 0
     - +9.95
     - 0
     - 0
     - 60,427
     - 191.6 x 106.4
     - `signoff_s30_s32 <signoff_s30_s32.rst>`_
   * - S32
     - 53031e5 in S31's clone
     - release sign-off
     - +73.6
     - 0
     - +9.95
     - 0
     - 0
     - 60,427
     - 191.6 x 106.4
     - `signoff_s30_s32 <signoff_s30_s32.rst>`_

Placement rows show hold before any hold repair. Cells are standard
cells without taps and fill, and from R9 on they include the spare and
tie cells of the spare islands (560 in R9 and R10, 630 from R11). Rows
R3, L1, R5 to R11 and A to C give the flow's own figures on extracted
wires, after hold repair. Rows A to C are trials in build folders of
their own, from the same netlist as R9. Rows S2, S5, S6 and from S8 on
give sign-off's figures (setup at SS, hold at FF). Row E4 gives the ECO
stage's own figures on its extraction, and the ECO runs E1 to E4 are
listed in the ECO record. Run S4 was stopped
once its electrical check had failed, before its port audit. The global
route trials G1 to G9 of the second bus plan are listed in the layer
ranges record. Rows G1 to C6 are the compact outline of release 2.0,
whose global route trials G1 to G17 are listed in its record, and T1 is
a sign-off run of its timing, IR and layout groups on C1. Rows F1 to F9
are the 1 GHz layouts of release 2.1, with the flow's own figures at the
last stage that they reached (at the global route for F1, F3, F6 and
F7), and S15 a whole sign-off of F5 in the working folder, whose only
failure was its record check, since no figures of the speed grade had
been recorded yet.
Rows W0 to W6 are the power recovery of release 2.2: W0 a sign-off power
check of F9 with the limits of 2.2, and W1 to W6 the layouts with the
register files' clock gates, with the flow's own figures at the last
stage that they reached. S18 is a whole sign-off of W6 in the working
folder, whose only failure was its record check, since the new power
had not been recorded.

Rows B1 to B12 are the bus closure layouts of release 2.3, with the
flow's own figures at the global route for the layouts stopped in
detailed routing and on extracted wires for the routed ones. The other
layouts of that series stopped at the global route and are listed in the
bus closure record with B1 to B12.

Rows S21 to S25 are the sign-off runs of release 2.3 in fresh clones. A
run S23, the release sign-off in the clone of S22, was started but its
machine was replaced before its verdict was read; it is not counted, and
S24 and S25 repeat S22 and S23 on the next commit.

Rows T1 to T10 are layouts of the turned macro row of release 2.4, with
the flow's own figures at the global route; T3, T5, T6 and T9 and the
other trials are in the macro row record. Rows S26 and S27 are the
sign-off runs of release 2.4 in a fresh clone.

Rows K1 to K5 are the layouts of release 2.5's reset fix, with the
flow's own figures at the last stage that they reached; K3 is a trial
stopped in the detailed route. Rows S28 and S29 are the sign-off runs
of release 2.5 in a fresh clone.

Rows N1 to N6 are the reset ECO of release 2.6 on release 2.4's layout,
rebuilt from release 2.4's netlist, with the stage's own figures on its
extraction (its hold, +2.8 ps, is that of the whole layout on a path
into a register file's write data that the ECO does not touch, and reads
the same on the base in a fresh session on that extraction; the final
report, which reads the extraction for each corner, gives +10.1 ps on N6
and sign-off +9.95 ps);
the layouts' cells are counted by sign-off alone. Row S30 is a sign-off
run of N4 in a fresh clone that failed and was stopped during its own
checks, and rows S31 and S32 are the sign-off runs of release 2.6 in a
fresh clone.
