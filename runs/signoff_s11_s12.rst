Sign-off runs S11 and S12
=========================

Run S11 was ``make signoff ECO_SIGNOFF_ARGS=--record`` in a fresh clone
of commit 6b3580a with an empty build folder. It built synthesis, the
layout R11 and its hand-off views, ran the sign-off of release 1.1 and
its own checks, then built the quiesce ECO on R11 with the changed
sources and their synthesis, ran the ECO's sign-off with ``--record``,
its equivalence and bad case, and every own check on the ECO layout. Run
S12 was ``signoff run signoff/iarb_quiesce.toml --release`` in the same
clone right after it.

The routed DEF of R11 in the clone had the checksum d0178d48 of
eco/base.sha256, and the ECO's routed DEF the checksum d34375b2, the
same as in the working folder.

Release 1.1 in S11
------------------

The sign-off of R11 gave SIGNOFF PASS with 29 checks in 37 minutes, and
its record check found every figure equal to those of S9 in
runs/signoff.csv.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 321 s
   PASS  electrical   13 of 13 items passed, 313 s
   PASS  drc          3 of 3 items passed, 741 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  clocks       16 of 16 items passed, 2199 s
   PASS  constrained  19 of 19 items passed, 2199 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=151.46 setup_slack_ns=0.11726 hold_slack_ns=0.00836
            die_area_um2=26421 cell_area_um2=9001.2 wire_length_um=6.7589e+05
   SIGNOFF PASS iarb: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

============================== =========================================
Own check on R11               Result in S11
============================== =========================================
scan flush, final netlist      17 of 17 chains; both broken copies fail
four-state reset, netlist      pass; the patched RTL fails
clocks, three corners          pass, port registers of clk within 10.7
                               ps of the mean at SS; a 1 ps window fails
bus plan, routed               0 failed (192 s); every bad case fails
utilization                    pass; the bad outline fails
SLVT share, routed             2.47%; the bad netlist fails at 50%
floorplan                      4,183 items pass; the bad case fails
hand-off pins                  pass; all 8 broken copies fail
timing model                   pass at all three corners, within 2 ps
                               both ways; both bad cases fail
hand-off constraints           the grep catches both sources
spare cells                    pass, worst 28.2 um; four bad copies fail
============================== =========================================

The quiesce ECO in S11
----------------------

The ECO stage applied the committed change list to R11 with the same
figures as run E4 of the ECO record (92 spares, 92 new nets, 196 nets
touched, no router violation, setup +77.4 ps at SS on its own
extraction). The sign-off of the ECO configuration, with ``--record``,
gave SIGNOFF PASS with 29 checks in 35 minutes and wrote its figures to
runs/signoff.csv under iarb_quiesce.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 144 s
   PASS  crossings    7 of 7 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        39 of 39 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 340 s
   PASS  frozen       5 of 5 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 750 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  clocks       16 of 16 items passed, 2101 s
   PASS  constrained  19 of 19 items passed, 2101 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=151.47 setup_slack_ns=0.10178 hold_slack_ns=0.008331
            die_area_um2=26421 cell_area_um2=9001.2 wire_length_um=6.7948e+05
   SIGNOFF PASS iarb_quiesce: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The frozen check found no change to R11's base layers, placement, pins,
pin order or outline, and 284 nets rerouted. The crossings check found
the 9 qualified crossings of the configuration's held bits and the 35
of the status bits, the new ones included. Coverage of the changed RTL
was 444 of 444 lines and 199 of 199 branches, and every mutant was
caught (30 of 30, and 20 of 20 control mutants). The drop was 1.47% on
VDD and 1.69% on VSS.

The ECO's equivalence then proved the ECO netlist equal to the changed
RTL, and the bad case (spare_i28_oai22_0/B2 moved onto another net of
the change) was found not equivalent.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
   scan_en=0; ... golden_x: dont_care ... boxes, compared at their pins
   alone: 16
   break_netlist: spare_i28_oai22_0/B2 moved from _046076_ to _046083_
   Verdict: NOT-EQUIVALENT (exit 1)

``make eco_checks ECO_NAME=quiesce`` then ran every own check on the
ECO layout, each to its end, and all passed in 29 minutes:

============================== =========================================
Own check on the ECO layout    Result in S11
============================== =========================================
base layers                    18 layers below M1 hold R11's shapes; a
                               moved and a resized cell fail, as do a
                               missing and an unreadable GDS
spare cells                    92 spares taken as the list gives, 279
                               of their pins on its nets, every other
                               spare tied off, worst 28.2 um; seven bad
                               copies fail, R11 itself among them
scan flush, ECO netlist        17 of 17 chains; both broken copies fail
four-state reset               the changed RTL and the ECO netlist pass,
                               reading CTRL, STATUS and REVISION; the
                               patched RTL fails
clocks, three corners          pass; the 5 taken flops are on their
                               clocks (2 on clk, 3 on ring_clk), clk
                               port registers within 10.7 ps of the
                               mean at SS; a 1 ps window fails
bus plan, routed               0 failed (172 s); every bad case fails
floorplan, routed              4,183 items pass; the bad case fails
utilization                    pass on the ECO netlist and DEF; the bad
                               outline fails
SLVT share                     2.47%; the bad netlist fails at 50%
hand-off views                 written from the ECO database into
                               build/handoff_quiesce
hand-off pins                  pass; all 8 broken copies fail
abstract against R11's         2,009 pins match in name, order,
                               direction, layer and shape; four broken
                               copies fail
timing model                   pass at all three corners, within 0.8 ps
                               below and 0.2 ps above the block; both
                               bad cases fail
hand-off constraints           the grep catches both sources
============================== =========================================

The whole make took 2 hours and 6 minutes, from 09:27 to 11:33 UTC.

Run S12
-------

S12 was ``signoff run signoff/iarb_quiesce.toml --release`` in the clone
of S11, at the same commit and on the same build folder, started as S11
ended. Every release bar passed, and the record check found the figures
equal to those that S11 had written. It took 33 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 282 s
   PASS  frozen       5 of 5 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 332 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  constrained  19 of 19 items passed, 1964 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=151.47 setup_slack_ns=0.10178 hold_slack_ns=0.008331
            die_area_um2=26421 cell_area_um2=9001.2 wire_length_um=6.7948e+05
   SIGNOFF PASS iarb_quiesce: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

What was not run
----------------

S12 ran the ECO's sign-off alone, so the own checks of S11 stand for it.
The trial ECO (eco/trial) was not built. Two more draws of the DRC
deck's windows (``signoff run signoff/iarb_quiesce.toml --only drc
--seed 2`` and ``--seed 3``) were run in the working folder on the same
ECO layout and passed; they are no sign-off.
