Reset assertion at clock edges (release 2.5)
=============================================

Cause and fix
-------------

On release 2.4 each reset synchronizer's second stage had an
asynchronous clear, and logic from it reached the data and enable
inputs of flops that the same reset does not clear. A ring reset that
fell within the setup time of the edge that sends a CTRL or STARVE_BOUND
write to the core could leave the configuration crossing's toggle, hold
register and resend flag each with its old or its new value, so that
QUIESCE stayed 1 in the core after the reset. A core reset at the edge
that takes a ring read could tear the holding register and the ring's
output register. Commit 884b171 makes the second stage a plain flop, so
the one flop that samples a reset's asynchronous assertion is that
stage, and only the output gates take the AND of both stages. The credit
returns are taken only outside the core reset, because the logic now
sees it one edge after the handshake outputs fall, and the bench's
core_reset run showed returns taken in that edge outliving a short
reset.

Netlist check
-------------

``make check_reset_cones`` follows each reset through the logic of the
routed netlist. On release 2.4's routed netlist (the layout of run S26,
rebuilt byte for byte here) it fails::

    rst_n: 819 reached, 783 cleared synchronously, 4 cleared asynchronously, 32 failed
    ring_rst_n: 58 reached, 45 cleared synchronously, 2 cleared asynchronously, 11 failed
    failed register u_ring.count_hold: 24
    failed register u_ring.out_data: 8
    failed register u_sync.cfg_hold: 9
    failed register u_sync.cfg_resend: 1
    failed register u_sync.cfg_toggle: 1
    reset cones FAIL: 13502 sequential elements checked, 43 failed (6.1 s)

On the netlists of 884b171 (placed and routed) it passes, and reaches
only both stages of the three synchronizers and the seven output ports.
Its failing case, the ring synchronizer's second stage taken out of a
copy of the routed netlist, fails u_sync.cfg_toggle on ring_rst_n.

Timing simulation
-----------------

``make reset_race`` runs tests/reset_race_tb.sv on the routed netlist
with the slow corner's delays and every timing check on but those of the
synchronizer flops. Each of 1,086 trials starts from both resets and
lets a reset fall between 480 ps before and 60 ps after its target edge,
in 3 ps steps, and again one ring period earlier.

============= ============ ========================= =====================================
Layout        Trials       Failed                    How
============= ============ ========================= =====================================
release 2.4   1,086        82, all at the target     reqN_ready unknown after the ring
                           edge                      reset (quiesce, -393 to -327 ps);
                                                     count reads torn (00000008,
                                                     00000108) or unknown (-366 to
                                                     -231 ps); STATUS unknown
884b171       1,086        0                         both outcomes of the synchronizer
                                                     seen near -5,042 ps, each clean
============= ============ ========================= =====================================

A run takes 3.5 minutes at 8 threads. The test's weaknesses: the window
was chosen from where release 2.4 failed, only the slow corner's maximum
delays are simulated, the two clocks keep a 5 to 1 ratio within a trial,
and a STATUS read torn with bit 0 at 0 passes, since the interface only
forbids bit 0 together with another bit.

Layouts
-------

The RTL change moved every cell of the placement. Layout K1 (884b171,
the flow of release 2.4) stopped at the global route::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
    bbox = (67.8300, 53.5800) - (68.4000, 54.1500) on Layer -
    FLOW STOP: the global route ends with 1 tracks of overflow

The edge lies among the packer's line flops, nine bus repeaters, three
leaf clock buffers and a row of hold buffers. A second full route with
the round limit given ended on the same track, and so did an incremental
reroute of the routed database. Layout K2 (2c14100) spreads the cells
within 3 um of an overflowing gcell by a site on each side and routes
again. Three rounds moved 117, 171 and 106 cells and left no overflow.

K2 routed clean, but CI's bus plan check on its placed design failed a
beat slice bit one stage short: the legalization after the repeater
stage moved its farthest load 0.54 um west, and its way grew from 1.997
to 2.007 spacings (179.7 to 180.6 um, east-west weighted). Layout K4
(8ed03b8 and 18558f4) plans each chain 2 um longer than its way, which
adds 11, 19 and 21 repeaters on the header enqueue, beat slices and
pool read-out, and the repeater estimate and the plan's Buses table take
the same margin. K4 routed with 5 bus nets off plan, but its sign-off
(run in a fresh clone of 8cf44a0 and stopped once it had failed) failed
the crossings check::

    fail reset/rst_n: ring_rst_n to u_rst_ring.stage: stage 1 of 2 (u_rst_ring.stage) must feed one
    flip-flop of its own clock and nothing else, and feeds ring_out_valid, u_rst_ring.rst_n_sync, ...

The output gates took the AND of the first and second stages. From
3b8a4c1 they take a chain of their own, both stages cleared at once,
ANDed with the logic's synchronized reset. The netlist change placed
every cell anew once more, as layout K5, which is release 2.5's layout,
built and signed off in run S28.

========= ============== ========== ========== ========= ================= ==========
Layout    Stage          Setup (ps) Hold (ps)  Overflow  Bus nets off plan Violations
========= ============== ========== ========== ========= ================= ==========
K1        global route   +44.1      +9.6       1         -                 -
K2        global route   +45.5      +9.7       0         -                 -
K2        detailed route +57.7      +10.0      0         21                0
K2        repeater ECO   +63.9      +10.1      0         32                0
K4        global route   +58.8      +9.8       0         -                 -
K4        detailed route +68.0      +10.1      0         19                0
K4        repeater ECO   +71.7      +10.1      0         5                 0
K5        global route   +60.6      +9.6       0         -                 -
K5        detailed route +69.1      +10.1      0         356               0
K5        repeater ECO   +71.8      +10.3      0         298               0
========= ============== ========== ========== ========= ================= ==========

On K2 the detailed route's reroute rounds left 211, 73, 47, 34, 31, 28,
22 and 18 bus nets off their layers, and the round that took the
neighbours' wires at 20 left 286, from which six more rounds came down
to 21. The repeater ECO's rounds went from 77 to 12 and back to 46. The
nets off plan are short M2 and M3 jogs between x 56 and 88 um and y 40
and 57 um, above pool pairs 2 and 3 beside the crossing, where the
global route's tightest area also lay (113%). Release 2.4's flow,
rebuilt here, reached 0. K2's own checks failed as follows, where
release 2.4 had 84 nets over the row and 4 short bits:

- ``check_macro_runs``: 109 nets over 40 um, up to 73.2 um;
- ``check_bus_plan_routed``: 8 long bits short of repeaters (3 more one
  stage short within the allowance), 51 wires of bus nets off their
  layers, and 2 repeater pieces ending at 116 and 103 ps.

On K5 the global route held 1,421 hold cells (632 on K2) and its
tightest area (78.7, 49.0 um) was 117% full, with 1.6% of the die over
100%. The detailed route's rounds left 409, 351, 326 and 325 bus nets
off their layers, the neighbour round at 334 left 588, and the stage
ended at 356. The repeater ECO's rounds came down from 453 to 281 and
ended at 298. On K5, ``check_macro_runs`` finds 117 nets over 40 um, up
to 76.7 um, and ``check_bus_plan_routed`` finds no long bit short beyond
the allowance (1 within it), but 751 wires of bus nets off their layers
(180 on the header enqueue, 379 on the beat slices, 185 on the pool
read-out, 6 on the tracker ready and grant, 1 on the queue heads) and 8
repeater pieces over 100 ps, up to 111 ps. The line to flit's long bits
took 24 repair buffers placed and 30 routed, which the plan's figure now
covers (40, from 10). No further layout was tried in the time left.

Three trials were stopped and not taken:

- K3, the overflow accepted where every edge keeps free tracks, without
  the spread rounds: its reroute rounds went 325, 201, 81, 47, and after
  the neighbour round 331, 98, 73;
- on K2's routed database, the off-plan nets routed again as the
  router's first nets, with and without timing: 32 became 95 and 110 in
  one round;
- on K2's routed database, the off-plan nets routed again with every
  other net under dont_touch: 32 became 119, 46 and 41 in three rounds.

The sign-off runs S28 and S29 are recorded in signoff_s28_s29.rst.
