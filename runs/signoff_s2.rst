Sign-off runs S1 and S2
=======================

Both runs read the layout R3 (commit 33c9850, frozen outline) and the
synthesized netlist of the frozen RTL.

S1
--

The first whole run failed three checks that simulate the final netlist:

.. code-block:: text

   ERROR power    0 of 1 items passed, 413 s
         error run: the workload test=workload fails on the final netlist:
         BENCH ERROR cycle 4 (4114): scan_out 1efff, expected 0
   ERROR ir       0 of 1 items passed, 413 s
   FAIL  gatesim  12 of 24 items passed, 567 s
         fail final/test=age: ... scan_out 1c690 at a ring edge, expected 0

The bench checked that scan_out stays 0, which the RTL ties low. In the
final netlist the stitched chains drive scan_out, so every run failed on
the final netlist and passed on the synthesized one. The check was
removed from the bench (commit ebbbaf6), since scan_out is a port that
the layout adds to (it is listed under [[inserted]]). S1 was stopped
during its timing audit, and every other check that had finished had
passed.

S2
--

The second whole run (``signoff run signoff/iarb.toml --record``, 39
minutes, 34 of them in the timing audit of the 2,007 ports) passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   figures: bench_flit_rate_pct=100 bench_read_latency_cycles=6
            synth_cells=45556 die_area_um2=26421 core_area_um2=25694
            cell_area_um2=8803.8 wire_length_um=6.259e+05 power_mw=151.31
            period_ns=1.176 setup_slack_ns=0.097774 hold_slack_ns=0.00481
   SIGNOFF PASS iarb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst setup path at SS runs from a head buffer's drain pointer
(u_q0.drain) through the arbiter's head select to the grant register
(u_arb.grant_hdr), with 97.8 ps to spare. The worst hold, 4.8 ps, is at
FF from the input pin req0_hdr[62] to its skid register. The static drop was 1.16% on VDD and
1.08% on VSS, at the workload's 151.3 mW at the typical corner; the
macros' share rests on their abstract models and is an estimate. The
figures are in runs/signoff.csv.

The project's own bus plan check fails on the same layout (see the bus
plan's Measured section), so the block is not yet counted as signed off.

A third whole run (S3) on the same layout, at commit 7ed06bd, gave SIGNOFF
PASS again with the same figures. It counted 56,460 placed standard cells
(without taps and fill), 151.3 mW of which 131.8 mW is the macros' (their
Liberty power plus the specified 3 and 4 mW, an estimate), port skew
12.1 ps and clock skew 30.2 ps.
