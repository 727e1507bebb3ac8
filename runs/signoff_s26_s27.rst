Sign-off runs S26 and S27 (release 2.4)
=======================================

Both runs ran in one fresh clone with an empty build folder and the
environment emptied but for PATH, HOME, FLOW_HOME, PDK_ROOT and
PYTHON_EXE, with the locked files beside the clone. Each own check's
result is the line that ``make own-checks-table`` wrote for it.

========= ============================================= ============ =========
Run       Command                                       Verdict      Time
========= ============================================= ============ =========
S26       ``make signoff SIGNOFF_ARGS=--record`` in a   PASS; own    59 min
          clone of ffea193                              checks: 3
                                                        FAIL
S27       ``signoff run signoff/iarb_fast.toml          PASS         25 min
          --release`` in the same clone at 608681d
========= ============================================= ============ =========

S26 built the layout of release 2.3 up to fill (its first stages byte
for byte as 2.3's flow rebuilt beside it), then the repeater ECO::

    repeater pieces over 95 ps: 38
    register-file clock pins over 45 ps from the mean of 13281 registers: 14
    hold at the fast corner: 9.5 ps before the edits, 3.0 ps after them, 7 ends lost to them
    tree_buffers_resized               2
    hold_repair_cells                  9
    hold_fast_after_repair_ps          10.1
    router_violations                  0
    bus_nets_off_plan                  0

Sign-off::

    SIGNOFF PASS iarb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It recorded setup +73.4 ps at SS, hold +9.95 ps at FF (the path from
``u_q3.g_buffer[1].entry[116]`` into ``u_trk0.entry_write[5]``), 119.11
mW, 9,388.3 um2 of cells and 629,589 um of wire (runs/signoff.csv).
Own checks::

    check_bus_plan_routed        FAIL    141 s
    check_floorplan_bad          FAIL      3 s
    check_macro_runs             FAIL     73 s

and every other of the 29 passed. ``check_macro_runs``::

    FAIL 84 nets run more than 40 um over the macro row, worst 63.9 um on _016676_

``check_floorplan_bad`` failed on the database's refusal to turn a
fixed macro (ODB-0360), not on the rule; commit e9d51f4 frees the macros
first, and in the clone at 608681d the target passed. The routed bus
plan check, run again there with the check of 35a07ba::

    FAIL header enqueue: 1 long bits take fewer repeaters than the stage's spacing asks, longest 106 um on _016833_ (1 asked, 0 planned cells, buffers and inverters)
    FAIL beat slices: 2 long bits take fewer repeaters than the stage's spacing asks, longest 187 um on _004805_ (2 asked, 1 planned cells, buffers and inverters)
    FAIL pool read-out: 1 long bits take fewer repeaters than the stage's spacing asks, longest 94 um on _019480_ (1 asked, 0 planned cells, buffers and inverters)

Its other rules passed on every bus: layers (none outside the match
rule), planned repeaters 410, 481, 1,093 and 207, far ends of the
planned pieces at most 100 ps and of the other own nets at most 254 ps
against 320 ps, worst segment 457 ps, stations.

S27 gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iarb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with a static drop of 1.47% on VDD and 1.49% on VSS. The own checks
were not run again in S27.

An ECO that gives each short bit a repeater was tried on S26's filled
layout outside the flow: it mended the 5 short bits (one within the
check's allowance), but its reroute rounds left 1 pool read-out net off
its layers, and 4 when the rounds also took the neighbours' wires. It
was not taken.
