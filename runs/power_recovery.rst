Power recovery runs
===================

Run W0 is sign-off's power check alone (``signoff run
signoff/iarb_fast.toml --only power``) on layout F9 of release 2.1 with
the limits of release 2.2: 177.26 mW on the workload, of which the
register files' clock pins are 86.08 mW (runs/power/breakdown_w0.txt).

Layouts W1 to W6 carry the register files' clock gates (doc/power_recovery.rst).
Run W0 and these layouts are called P0 to P6 in the commit messages of
their work and in a comment of the detailed route stage, names that runs
P1 to P4 of release 1.0 already carry.
Each was built with ``make`` at 6 threads in a build folder of its own.
Figures at the clock tree and global route stages are the flow's own, on
placement and global-route parasitics at the slow corner, and routed
figures are those of the detailed route stage on its extracted wires.
The crossing is the band above queue pair 0 (x 100 to 125 um, y 30 to
60 um), where the east-west buses cross the macro row, counted at the
global route without taps and fill (F9: 3,467 cells, 63 of them hold
buffers).

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 12 14 20

   * - Run
     - Change
     - Setup, hold at GR (ps)
     - Hold cells (CTS + GR)
     - Crossing cells (hold)
     - Outcome
   * - W1
     - the RTL's ICGx2 on the feed of the nearest leaf
     - +55.8, +10.3
     - 2,380 + 480
     - 4,081 (210)
     - routed +64.2 / +10.2 ps, 0 violations, 374 bus nets off plan;
       the files clocked 21 to 59 ps after the latest register (PR-2)
   * - W2
     - ICGx2 one level above the leaf's feed
     - +56.5, +10.1
     - 2,187 + 556
     - 3,829 (-)
     - detailed route stopped for W3 and W4
   * - W3
     - ICGx8DC on the leaf's feed
     - +64.3, +5.9
     - 1,822 + 602
     - -
     - not routed; ICGx5 is half as wide for nearly the same arrival
   * - W4
     - reset ORed into the enables (new netlist), ICGx5 on the leaf's feed
     - +63.5, +9.5
     - 1,855 + 463
     - 3,910 (210)
     - reroute rounds 200, 196, 192, 170, 164, 155, then 152 and 289
       with neighbours; stopped
   * - W5
     - W4 with the gates one level up
     - +64.4, +10.0
     - 1,319 + 805
     - 3,864 (209)
     - not routed; the crossing keeps its hold buffers, which serve the
       queue 0 address counters and file inputs, not the gates' timing
   * - W6
     - W4 with the crossing held to 40% cell density in global placement
     - +66.1, +9.1
     - 1,770 + 692
     - 3,079 (-)
     - routed +73.2 / +10.0 ps, 0 violations, 0 bus nets off plan
       after rounds of 111, 17, 7, 5, 1, 1 with neighbours, 15 and 3

W1 to W3 were built from the first netlist (45,855 cells, worst slack
-147.3 ps before repair), W4 to W6 from the netlist with the reset in the
gates' enables (45,778 cells, -123.6 ps). F9's netlist gave -107.0 ps.
W6's first reroute rounds ran with the former rule, which took the
neighbours' wires in every round after the sixth and ended with 23 nets
off plan. The rule now takes them only after a plain round gains nothing
and goes back to plain rounds afterwards, and W6 was routed again from
its global route with that rule.
