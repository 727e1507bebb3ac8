Sign-off runs S30 to S32 (release 2.6)
======================================

Each ran in a fresh clone with an empty build folder and the environment
emptied but for PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE, with the
locked files beside the clone. Each own check's result is the line that
``make own-checks-table`` wrote for it.

========= ============================================= ============ =========
Run       Command                                       Verdict      Time
========= ============================================= ============ =========
S30       ``make signoff SIGNOFF_ARGS=--record`` in a   FAIL         stopped
          fresh clone of 2210a78 (layout N4)
S31       ``make signoff SIGNOFF_ARGS=--record`` in a   PASS; own    81 min
          fresh clone of bb63491 (layout N6)            checks: 1
                                                        FAIL
S32       ``signoff run signoff/iarb_fast.toml          PASS         33 min
          --release`` in S31's clone at 53031e5
========= ============================================= ============ =========

S30
---

S30 rebuilt layout N4 (runs/reset_eco.rst) and failed::

    ERROR size         0 of 1 items passed, 0 s
    ERROR equiv        0 of 1 items passed, 49 s
    ERROR gatesim      12 of 13 items passed, 448 s
            error synth/build: files.synth: there is no file build/synth/iarb.v
    FAIL  rtl          4 of 6 items passed, 510 s
            fail registers: 2 of 13369 registers' next states differ from the RTL: u_pack.sent, u_pool.returned_valid
    SIGNOFF FAIL iarb_fast (not signed off): 25 passed; failed: gatesim, size, equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` no longer built the synthesized netlist, since the
layout starts from the base sources' netlist; it now does (bb63491). The
RTL check's two registers take flit_valid's old gate through the AND2
_078055_, which the change list had not seen; N5 and N6 keep that gate's
function for them. Slack passed with setup +73.9 ps and hold +9.30 ps,
the hold on the new scan link from u_rst_core.rst_n_sync to the flop
ahead of it, which N6 puts behind a delay cell. The run was stopped
during its own checks.

S31
---

S31 built layout N6, byte for byte as ``make`` built it in the working
folder (final.def 7dcccec1...). The base matched
eco/reset_fix/base.sha256. The reset ECO stage::

    stage                              13_reset_eco
    setup_wns_ps                       64.2
    changed_nets_min_fast_ps           15.6
    cells_added                        27
    cells_removed                      10
    short_bits_repeated                5
    nets_touched                       60
    nets_rerouted_beyond               818
    router_violations                  0
    bus_nets_off_plan                  0

Sign-off::

    PASS  crossings    7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  slack        39 of 39 items passed, 272 s
    PASS  frozen       6 of 6 items passed, 355 s
            note: placement: frozen.except allows 10 changes
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  clocks       16 of 16 items passed, 1975 s
    SIGNOFF PASS iarb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It recorded setup +73.6 ps at SS, hold +9.95 ps at FF, 119.12 mW, 9,391.6
um2 of cells, 60,427 placed cells and 629,868 um of wire
(runs/signoff.csv). The static drop was 10.3 mV on VDD and 10.4 mV on
VSS at 0.7 V (1.47% and 1.49%). The frozen check found 27 cells added,
10 removed, none moved or resized, and 878 nets rerouted against the
base.

Own checks::

    netsim-final                 pass    338 s
    check_clocks                 pass    386 s
    check_clocks_bad             pass    296 s
    check_gate_lead              pass      6 s
    check_gate_lead_bad          pass     16 s
    bus_repeater_estimate        pass      4 s
    bus_repeater_estimate_bad    pass      3 s
    check_bus_plan_routed        pass    187 s
    check_bus_plan_bad           pass    104 s
    check_utilization            pass      4 s
    check_utilization_bad        pass      2 s
    check_slvt_final             pass      3 s
    check_slvt_share_bad         pass      2 s
    check_floorplan              pass     15 s
    check_floorplan_bad          pass     20 s
    check_handoff_pins           pass      4 s
    check_handoff_pins_bad       pass      6 s
    check_timing_model           pass    154 s
    check_timing_model_bad       pass      7 s
    check_handoff_sdc_bad        pass      1 s
    check_abstract_release       pass      2 s
    check_abstract_release_bad   pass      3 s
    check_spares                 pass     13 s
    check_spares_bad             pass     57 s
    check_macro_runs             FAIL    116 s
    check_macro_runs_bad         pass      2 s
    check_reset_cones            pass     10 s
    check_reset_cones_bad        pass     22 s
    activity                     pass     16 s
    activity_bad                 pass      4 s
    activity_mutants             pass      6 s

Among them: scan flush 17 of 17 chains, reset race 1,086 trials with none
failed, every bus rule passing, 83 runs over the row up to 63.9 um, clk
port registers within 12.4 ps of the mean and register-file clock pins
within 42.3 ps at SS, the worst gate lead 129.1 ps (on sign-off's
parasitics), SLVT 9.04%, every cell within 26.1 um of a spare island.

S31's final report and with it final.spef, the run record and the
hand-off manifest read the repeater ECO's database, release 2.4's
layout, since the report named that stage (53031e5 mends it). Sign-off
and the gate lead check read sign-off's own extraction, and the hand-off
views are written from final.odb, so no figure above rests on that
report. In S31's clone at 53031e5, ``make handoff`` wrote them again
from the released layout (final.spef 5ad166bd..., which
eco/base.sha256 lists); the run record gives setup +63.4 ps and hold
+10.1 ps on the flow's extraction.

S32
---

S32, with the release bars, in S31's clone at 53031e5 (whose changes
since bb63491 touch no input of the layout)::

    PASS  frozen       6 of 6 items passed, 404 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iarb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before it, ``make handoff`` at 53031e5 wrote the final report and the
hand-off views again, and check_handoff_pins, check_timing_model,
check_abstract_release and check_gate_lead passed on them (worst gate
lead 129.1 ps, as in S31). The other own checks were not run again.
