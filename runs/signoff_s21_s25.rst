Sign-off runs S21 to S25 (release 2.3)
======================================

Every run below ran in a fresh clone with an empty build folder and the
environment emptied but for PATH, HOME, FLOW_HOME, PDK_ROOT and
PYTHON_EXE, with the locked files beside the clone. Each own check's
result is the line that ``make own-checks-table`` wrote for it.

========= ============================================= ============ =========
Run       Command                                       Verdict      Time
========= ============================================= ============ =========
S21       ``make signoff SIGNOFF_ARGS=--record          PASS; own    45 min
          PNR_THREADS=7`` in a clone of 5b8bdd5         checks: 2
                                                        FAIL
S22       ``make signoff SIGNOFF_ARGS=--record`` in a   PASS; own    47 min
          clone of fc0a74f                              checks: 1
                                                        FAIL
S24       ``make signoff SIGNOFF_ARGS=--record`` in a   PASS; own    58 min
          clone of 51fcae3                              checks: 1
                                                        FAIL
S25       ``signoff run signoff/iarb_fast.toml          PASS         25 min
          --release`` in the clone of S24
========= ============================================= ============ =========

S21 gave SIGNOFF PASS with 28 checks (setup +73.6 ps at SS, hold
+9.5 ps at FF, 119.11 mW), and every own check passed but two:
``check_macro_runs`` (the open item) and ``check_clocks``, which found
the read clock of ``u_q1.u_ram0`` 56.4 ps from the registers' mean
arrival at SS, against 50 ps, behind the tree buffer ``clkbuf_5_24``
(BUFx4f) whose output slew was 94 ps. The repeater ECO stage was given
the resize of such a buffer (commit fc0a74f). Two other fixes were
tried on that layout and dropped: the gate moved one tree level up
(hold -41.7 ps at FF) and the buffer resized to BUFx8 (``u_q0.u_ram0``
write clock 52.1 ps from the mean).

S22 built release 2.3 from fc0a74f: the layout of trial B12 byte for
byte up to fill, then the repeater ECO (38 pieces over 95 ps given a
repeater, 14 late register-file clock pins, 2 tree buffers resized to
BUFx12f, 0 bus nets off plan after its reroute rounds). Sign-off gave
SIGNOFF PASS with 28 checks; every own check passed but
``check_macro_runs``. Its figures went into runs/signoff.csv, its
checksums into eco/base.sha256, its picture into runs/layout.png
(commit 51fcae3).

S23, the release sign-off in the clone of S22, was started, but the
machine was replaced before its verdict was read, and its folder was
lost with it. It is not counted.

S24 rebuilt the layout on another machine from commit 51fcae3, which
adds only the records of S22, and came out byte for byte as S22's
(final DEF 3f4c1623, database 23a430ac, as in eco/base.sha256). Its
sign-off and own checks gave the same figures as S22's; its record
check wrote the 16 figures to runs/signoff.csv unchanged.

S25 ran the release bars in the clone of S24 and gave SIGNOFF PASS with
29 checks, its record check finding all 18 figures as recorded. The
release bars did not fail on the open row of tb/pending, which names an
own check; the specification's definition of signed off still fails on
it (README, Status).

S24: sign-off
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  macros       11 of 11 items passed, 106 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 213 s
   PASS  corners      11 of 11 items passed, 217 s
   PASS  slack        39 of 39 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  routing      5 of 5 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 551 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  exceptions   3 of 3 items passed, 1655 s
   PASS  constrained  19 of 19 items passed, 1655 s
   PASS  clocks       16 of 16 items passed, 1655 s
   PASS  sdc          21 of 21 items passed, 1657 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_flit_rate_pct=100 bench_cycles=6450 bench_read_latency_cycles=6 synth_cells=45762 die_area_um2=21036 core_area_um2=14592 cell_area_um2=9387.6 wire_length_um=6.2964e+05 power_mw=119.11 period_ns=1 setup_slack_ns=0.07394 hold_slack_ns=0.00346 timed_endpoints=57014 exceptions=15 excepted_endpoints=204 max_delays_ns=16
   SIGNOFF PASS iarb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S24: own checks
---------------

.. code-block:: text

   netsim-final                 pass     23 s
   check_clocks                 pass    308 s
   check_clocks_bad             pass    207 s
   check_gate_lead              pass      5 s
   check_gate_lead_bad          pass     10 s
   bus_repeater_estimate        pass      3 s
   bus_repeater_estimate_bad    pass      3 s
   check_bus_plan_routed        pass    122 s
   check_bus_plan_bad           pass     49 s
   check_utilization            pass      2 s
   check_utilization_bad        pass      1 s
   check_slvt_final             pass      2 s
   check_slvt_share_bad         pass      1 s
   check_floorplan              pass     10 s
   check_floorplan_bad          pass      1 s
   check_handoff_pins           pass      2 s
   check_handoff_pins_bad       pass      4 s
   check_timing_model           pass    104 s
   check_timing_model_bad       pass      5 s
   check_handoff_sdc_bad        pass      1 s
   check_abstract_release       pass      1 s
   check_abstract_release_bad   pass      3 s
   check_spares                 pass      9 s
   check_spares_bad             pass     36 s
   check_macro_runs             FAIL     91 s
   check_macro_runs_bad         pass      2 s
   activity                     pass     11 s
   activity_bad                 pass      3 s
   activity_mutants             pass      5 s

The failure and the figures of the passing checks (build/busplan,
build/checks and build/own_checks of S24):

.. code-block:: text

   FAIL 84 nets run more than 40 um over the macro row, worst 63.9 um on _016676_
        63.9 um  _016676_
        63.8 um  _017527_
        63.7 um  _017588_
        63.4 um  _017559_
        63.3 um  _017598_
        62.8 um  _017630_
        61.5 um  _017607_
        61.2 um  _017513_
        61.2 um  _017580_
        61.1 um  _017621_
   69 clock gates, worst lead 128.9 ps (u_pack.g_buffer[1].u_cg.u_icg), bound 150 ps, 28 spares left out
   clk        3413 port registers, farthest 12.0 from the mean (u_trk3.entry_write[5]$_DFFE_PP_/CLK), window 50.0, 0 outside
   clk          32 macro clock pins at 231.0 to 253.8, farthest 41.7 from the mean (u_q0.u_ram1.u_macro/rclk), largest slew 55.0
   ring_clk     59 port registers, farthest 1.1 from the mean (u_rst_ring.stage$_DFF_PN0_/CLK), window 250.0, 0 outside
   slvt share      9.04% (limit 35%) PASS
   check_spares: 28 islands, 504 spare and tie cells in the placed design
   check_spares: 58830 cells, worst 26.1 um from an island (u_q1.u_ram1.u_cg_read.u_icg), limit 30.0 um

The clock lines are those of the slow corner.

S24: routed bus plan check
--------------------------

Each bus's repeater count, layers, far-end transition and worst segment
(build/busplan/routed.rpt), then the far-end transition by layer of the
planned pieces and of the other own nets, which the plan does not bound:

.. code-block:: text

   repeaters: the planned cells between own nets against the planned count; and the stage's rule on every bit of a bus,
   layers: wires off the planned layers must lie on M1 M2 M3 M4 within 1.0 um of a pin of their net
   far-end transition: at most 100 ps at every load of a piece that the planned repeater drives, at the slow corner
   channel headers and beats
     repeaters: 0 BUFx4_ASAP7_75t_L between own nets (plan 0 within 3, so 0 to 3, one every 150 um east-west and 150 um north-south)
     worst: 173 ps, 17.3% of the period, 29 um, from req0_data[176] to u_ing0.skid_data\[176\]$_DFF_P_/D (plan 38 ps, of 410 ps)
   header enqueue
     repeaters: 410 BUFx8_ASAP7_75t_L between own nets (plan 553 within 35%, so 360 to 746, one every 75 um east-west and 90 um north-south)
     worst: 458 ps, 45.8% of the period, 278 um, from u_ing1.port_hdr\[2\]$_DFF_P_/QN to u_q3.u_ram0.u_macro/wdata_in[2] (plan 174 ps, 17.4%)
   beat slices
     repeaters: 481 BUFx8_ASAP7_75t_L between own nets (plan 551 within 25%, so 414 to 688, one every 75 um east-west and 90 um north-south)
     worst: 334 ps, 33.4% of the period, 125 um, from u_ing0.port_data\[174\]$_DFF_P_/QN to u_pool.g_ram\[6\].u_ram.u_macro/wdata_in[46] (plan 166 ps, 16.6%)
   pool read-out
     repeaters: 1093 BUFx8_ASAP7_75t_L between own nets (plan 1216 within 20%, so 973 to 1459, one every 75 um east-west and 90 um north-south)
     worst: 222 ps, 22.2% of the period, 266 um, from u_pool.g_ram\[0\].u_ram.u_macro/rdata_out[13] to u_pack.flit_data\[13\]$_DFF_P_/D (plan 141 ps, 14.1%)
   tracker ready and grant
     repeaters: 0 BUFx4_ASAP7_75t_L between own nets (plan 0 within 3, so 0 to 3, one every 150 um east-west and 150 um north-south)
     worst: 398 ps, 39.8% of the period, 113 um, from u_arb.grant_new$_DFF_P_/QN to u_trk3.waits_on\[19\]\[19\]$_DFF_P_/D (plan 138 ps, 13.8%)
   queue heads
     repeaters: 207 BUFx4_ASAP7_75t_L between own nets (plan 0 within 250, so 0 to 250, one every 150 um east-west and 150 um north-south)
     worst: 67 ps, 6.7% of the period, 91 um, from u_q0.u_ram1.u_macro/rdata_out[11] to u_q0.g_buffer\[0\].entry\[75\]$_DFF_P_/D (plan 59 ps, 5.9%)
   granted header
     repeaters: 0 BUFx4_ASAP7_75t_L between own nets (plan 0 within 3, so 0 to 3, one every 150 um east-west and 150 um north-south)
     worst: 294 ps, 29.4% of the period, 157 um, from u_arb.grant_hdr\[35\]$_DFF_P_/QN to u_pack.flit_data\[419\]$_DFF_P_/D (plan 42 ps, 4.2%)
   line to flit
     repeaters: 0 BUFx4_ASAP7_75t_L between own nets (plan 0 within 3, so 0 to 3, one every 150 um east-west and 150 um north-south)
     worst: 148 ps, 14.8% of the period, 154 um, from u_pack.g_buffer\[0\].data\[363\]$_DFF_P_/QN to u_pack.flit_data\[363\]$_DFF_P_/D (plan 50 ps, 5.0%)
   flit
     repeaters: 0 BUFx4_ASAP7_75t_L between own nets (plan 0 within 3, so 0 to 3, one every 150 um east-west and 150 um north-south)
     worst: 118 ps, 11.8% of the period, 81 um, from flit_ready to u_pack.flit_valid$_DFF_P_/D (plan 36 ps, of 470 ps)
   channel 0  708        6.0 74.46 39.0 107.46     0        0.0       pass
   channel 1  708        39.1 74.46 72.1 107.46    0        0.0       pass
   channel 2  708        72.2 74.46 105.1 107.46   0        0.0       pass
   channel 3  708        105.2 74.46 138.2 107.46  0        0.0       pass
   flit       521        139.2 74.46 187.8 107.46  0        0.0       pass
   channel headers and beats  4 x 352  1408  42/21      18       M2 M3 M4 M5 M6 M7  100.0%   0       0         0.0     0          0          0         2687          173       17.3%  38       410       -              pass
   header enqueue             4 x 123  412   311/232    280      M4 M5 M6 M7        99.4%    467     0         0.7     403        410        553       971           458       45.8%  174      600       98             pass
   beat slices                4 x 256  1024  216/119    226      M4 M5 M6 M7        99.7%    369     0         1.0     492        481        551       1524          334       33.4%  166      600       96             pass
   pool read-out              512      512   285/158    251      M4 M5 M6 M7        99.9%    153     0         0.4     654        1093       1216      386           222       22.2%  141      600       97             pass
   tracker ready and grant    4 x 38   132   291/117    187      M4 M5 M6           98.4%    1113    0         0.3     0          0          0         178           398       39.8%  138      600       -              pass
   queue heads                4 x 128  474   114/57     91       M4 M5 M6 M7        99.8%    47      0         0.2     0          207        0         0             67        6.7%   59       600       82             pass
   granted header             128      96    210/60     30       M2 M3 M4 M5        100.0%   0       0         0.0     0          0          0         261           294       29.4%  42       600       -              pass
   line to flit               512      1536  161/75     50       M2 M3 M4 M5        100.0%   0       0         0.0     5          0          0         196           148       14.8%  50       600       -              pass
   flit                       522      522   86/12      13       M2 M3 M4 M5 M6 M7  100.0%   0       0         0.0     0          0          0         1043          118       11.8%  36       470       -              pass
   far-end transition by layer at the slow corner, against 100 ps: pieces that the planned repeater drives, and the other own nets

   far-end transition by layer at the slow corner, against 100 ps: pieces that the planned repeater drives, and the other own nets
   layer  pieces  worst_ps  over  net                    wire_um  other_nets  other_worst_ps  other_over
   M2     0       -         0     -                      -        3487        170             9
   M3     0       -         0     -                      -        2837        158             83
   M4     896     97        0     bus_repeater_1354_net  91       4369        227             287
   M5     16      68        0     bus_repeater_1601_net  75       7048        240             1122
   M6     988     98        0     bus_repeater_156_net   92       750         216             281
   M7     291     74        0     bus_repeater_138_net   78       1897        254             889
   

S25: release sign-off
---------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 89 s
   PASS  macros       11 of 11 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  rtl          6 of 6 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  power        4 of 4 items passed, 446 s
   PASS  routing      5 of 5 items passed, 448 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 511 s
   PASS  ir           2 of 2 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 1513 s
   PASS  constrained  19 of 19 items passed, 1513 s
   PASS  clocks       16 of 16 items passed, 1513 s
   PASS  sdc          21 of 21 items passed, 1514 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iarb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
