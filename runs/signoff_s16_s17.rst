Sign-off runs S16 and S17
=========================

Run S16 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7824279 with an empty build folder and an empty HOME, from 20:10
to 21:05 UTC (55 minutes). It built synthesis, layout F9 of the speed
grade and its hand-off views, ran the sign-off of
signoff/iarb_fast.toml with ``--record`` and then every own check
through ``make own-checks-table``. Run S17 was ``signoff run
signoff/iarb_fast.toml --release`` in the same clone, after it had taken
the fixes of commits 1c0bfa0 and 55252a6 (released tree 55252a6), with
a read-only copy of the locked files beside it.

The routed DEF, database and SPEF of the clone had the checksums
65bff714, c4912aa1 and 17aaa3c6, the same as layout F9 built in the
working folder, and eco/base.sha256 now holds them as the base of the
ECO stage.

Sign-off in S16
---------------

The sign-off gave SIGNOFF PASS with 27 checks in 35 minutes, and its
record check wrote its 16 figures to runs/signoff.csv. The lock check
found no copy of the locked files beside the clone and was not
applicable.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 147 s
   PASS  slack        39 of 39 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  drc          3 of 3 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  clocks       16 of 16 items passed, 2105 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_flit_rate_pct=100 bench_read_latency_cycles=6 die_area_um2=21036
            cell_area_um2=9019.2 power_mw=177.26 setup_slack_ns=0.076978 hold_slack_ns=0.009413
   SIGNOFF PASS iarb_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

Setup was +77.0 ps at SS, from ``req2_valid`` to the enable of channel
2's port data clock gate, and hold +9.4 ps at FF, on the scan link from
``u_trk3.waits_on[30][16]`` to ``u_trk3.entry_hash[10][10]``. The static
drop was 1.73% on VDD (12.1 mV, at a tracker flop by the east edge) and
1.48% on VSS, the clock skew 32.0 ps, and the workload's power 177.3 mW,
154.8 mW of it in the register files.

Own checks
----------

In S16 every own check ran to its end (build/own_checks.txt). All
passed but three. ``check_abstract_release`` and its bad cases failed,
because the comparison took a supply pin's layers before its shapes, and
the added M9 straps stand in ports of their own. Commit 1c0bfa0 compares
their shapes first. ``check_macro_runs`` failed on the open item. After
those commits every own check ran again in the clone on the released
tree 55252a6, with the same layout and views:

.. code-block:: text

   netsim-final                 pass     12 s
   check_clocks                 pass    286 s
   check_clocks_bad             pass     96 s
   bus_repeater_estimate        pass      4 s
   bus_repeater_estimate_bad    pass      3 s
   check_bus_plan_routed        pass    121 s
   check_bus_plan_bad           pass     37 s
   check_utilization            pass      3 s
   check_utilization_bad        pass      1 s
   check_slvt_final             pass      2 s
   check_slvt_share_bad         pass      2 s
   check_floorplan              pass      9 s
   check_floorplan_bad          pass      2 s
   check_handoff_pins           pass      3 s
   check_handoff_pins_bad       pass      5 s
   check_timing_model           pass      5 s
   check_timing_model_bad       pass      5 s
   check_handoff_sdc_bad        pass      1 s
   check_abstract_release       pass      1 s
   check_abstract_release_bad   pass      2 s
   check_spares                 pass      7 s
   check_spares_bad             pass     29 s
   check_macro_runs             FAIL     65 s
   check_macro_runs_bad         pass      1 s

The scan flush passed all 17 chains and failed both broken copies, the
clocks put the port registers of clk within 15.1 ps of their mean at SS
(8.3 ps at FF), the bus plan passed every rule on every bus, the spare
cells stand in 28 islands with every cell within 26.1 um of one, the
abstract keeps every pin of release 2.0 and adds three supply shapes,
and every bad case failed for its own reason. ``check_macro_runs``
found 549 nets over 40 um, up to 114.4 um, the open item.

Release run S17
---------------

S17 gave SIGNOFF PASS with the release bars and 29 checks in 27 minutes,
the lock check comparing the clone's locked files with their copies and
the record check finding all 18 figures within 2% of S16's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  drc          3 of 3 items passed, 466 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 1608 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iarb_fast: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
