Sign-off runs S28 and S29 (release 2.5)
=======================================

S28 ran in a fresh clone with an empty build folder and the environment
emptied but for PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE, with the
locked files beside the clone. S29 ran in a second clone at a later
commit, whose changes touch no input of the layout, on a copy of S28's
build folder. Each own check's result is the line that ``make
own-checks-table`` wrote for it.

========= ============================================= ============ =========
Run       Command                                       Verdict      Time
========= ============================================= ============ =========
S28       ``make signoff SIGNOFF_ARGS=--record`` in a   PASS; own    2 h 26 min
          fresh clone of 3b8a4c1                        checks: 3
                                                        FAIL
S29       ``signoff run signoff/iarb_fast.toml          PASS         34 min
          --release`` at 0aa07d7 on a copy of S28's
          build
========= ============================================= ============ =========

S28 built layout K5 (runs/reset_fix.rst). Its repeater ECO::

    stage                              12_repeater_eco
    setup_wns_ps                       71.8
    hold_wns_ps                        10.3
    repeaters_added                    72
    hold_fast_before_ps                9.6
    hold_fast_after_edits_ps           5.5
    hold_repair_cells                  6
    hold_fast_after_repair_ps          10.3
    router_violations                  0
    bus_nets_off_plan                  298

Sign-off::

    PASS  crossings    7 of 7 items passed, 89 s
    PASS  slack        39 of 39 items passed, 205 s
    PASS  clocks       16 of 16 items passed, 1708 s
    SIGNOFF PASS iarb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S29, with the release bars::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iarb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It recorded setup +71.1 ps at SS, hold +9.90 ps at FF, 119.25 mW, 9,419.9
um2 of cells and 653,485 um of wire (runs/signoff.csv). The static drop
was 9.77 mV on VDD and 10.3 mV on VSS at 0.7 V (1.40% and 1.47%).

Own checks::

    netsim-final                 pass    175 s
    check_clocks                 pass    372 s
    check_clocks_bad             pass    220 s
    check_gate_lead              pass      3 s
    check_gate_lead_bad          pass     10 s
    bus_repeater_estimate        FAIL      3 s
    bus_repeater_estimate_bad    pass      2 s
    check_bus_plan_routed        FAIL    146 s
    check_bus_plan_bad           pass     73 s
    check_utilization            pass      3 s
    check_utilization_bad        pass      2 s
    check_slvt_final             pass      2 s
    check_slvt_share_bad         pass      2 s
    check_floorplan              pass     13 s
    check_floorplan_bad          pass     11 s
    check_handoff_pins           pass      2 s
    check_handoff_pins_bad       pass      4 s
    check_timing_model           pass    116 s
    check_timing_model_bad       pass      5 s
    check_handoff_sdc_bad        pass      1 s
    check_abstract_release       pass      1 s
    check_abstract_release_bad   pass      3 s
    check_spares                 pass     11 s
    check_spares_bad             pass     43 s
    check_macro_runs             FAIL     92 s
    check_macro_runs_bad         pass      2 s
    check_reset_cones            pass      7 s
    check_reset_cones_bad        pass     14 s
    activity                     pass     11 s
    activity_bad                 pass      3 s
    activity_mutants             pass      4 s

The clone's ``make signoff`` took 2 h 26 min, of which the layout
took 1 h 35 min (the detailed route's and the repeater ECO's reroute
rounds most of it) and sign-off's timing audit of the clocks 28 min.
``bus_repeater_estimate`` failed on the Buses table of 3b8a4c1, whose
counts (555 and 574) the netlist of 3b8a4c1 no longer gave; 5deab14
plans the estimate's 571 and 573, and the estimate then passes on S28's
floorplan database. ``check_bus_plan_routed`` also failed the line to
flit's 30 repair buffers against the plan's 10, which b9f8903 raises to
40. Run again from 5deab14 on S28's routed layout, the check fails on
these lines alone::

    FAIL header enqueue: 180 wires (29 um) on M2, M3 lie off the planned layers M4 M5 M6 M7 and off the match rule, worst 30.6 um from a pin of net bus_repeater_20_net on M3
    FAIL header enqueue: 2 of 499 repeater pieces end with more than 100 ps of transition, worst 111 ps on M4 (bus_repeater_49_net, 91 um of wire)
    FAIL beat slices: 379 wires (71 um) on M2, M3 lie off the planned layers M4 M5 M6 M7 and off the match rule, worst 33.0 um from a pin of net bus_repeater_752_net on M2
    FAIL beat slices: 3 of 515 repeater pieces end with more than 100 ps of transition, worst 108 ps on M4 (bus_repeater_870_net, 96 um of wire)
    FAIL pool read-out: 185 wires (32 um) on M2, M3 lie off the planned layers M4 M5 M6 M7 and off the match rule, worst 32.9 um from a pin of net bus_repeater_1700_net on M3
    FAIL pool read-out: 2 of 1108 repeater pieces end with more than 100 ps of transition, worst 101 ps on M4 (bus_repeater_1033_net, 90 um of wire)
    FAIL tracker ready and grant: 6 wires (2 um) on M2, M3 lie off the planned layers M4 M5 M6 and off the match rule, worst 3.7 um from a pin of net net11549 on M3
    FAIL queue heads: 1 wires (0 um) on M3 lie off the planned layers M4 M5 M6 M7 and off the match rule, worst 3.9 um from a pin of net bus_repeater_2104_net on M3
    FAIL queue heads: 1 of 177 repeater pieces end with more than 100 ps of transition, worst 108 ps on M4 (bus_repeater_2078_net, 89 um of wire)
    check_bus_plan: 9 failed on build/flow/final.def in 139 s

``check_macro_runs``::

    FAIL 117 nets run more than 40 um over the macro row, worst 76.7 um on _017073_

The reset race passed all 1,086 trials on layout K5, and the netlist
check passed with only the synchronizers' own stages and the output
ports reached. The spare check found 28 islands and every cell within
26.2 um of one, the SLVT share was 8.65%, the register-file clock pins
lay within 43.3 ps of the mean at SS and the clk port registers within
10.7 ps, and the worst clock gate lead was 130.8 ps.

