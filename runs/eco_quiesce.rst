ECO record: port quiesce (release 1.2)
======================================

The quiesce change of release 1.2 was applied by the ECO stage to the
released layout R11 (routed DEF d0178d48, eco/base.sha256). The change
and its mapping are described in doc/eco_quiesce.rst. Each ECO run below
is ``make eco ECO_NAME=quiesce`` on one version of the change list; a
run takes under a minute at eight threads (17 to 37 s for the router
and reports, then the GDS merge).

Runs
----

==== ======= ===== ============= ============= ==================================================
Run  Commit  Cells New paths,    New paths,    Result
                   setup SS      hold FF
==== ======= ===== ============= ============= ==================================================
E1   d69f506 87    -26.8 ps      32.2 ps       IDLE tree built by pairing the two nearest terms
                                               at a time, 11 gates deep across the die
E2   d69f506 87    +90.6 ps      31.5 ps       tree built level by level, 7 deep; equivalence
                                               proved in 13 s
E3   374eb16 88    +38.1 ps      29.5 ps       send register added to IDLE, which reshaped the
                                               tree; queue 2's weak compare drove a long wire
E4   374eb16 92    +77.4 ps      29.7 ps       the four queue compares buffered at the tap;
                                               equivalence proved in 8 s
==== ======= ===== ============= ============= ==================================================

E1 and E2 differ only in the tree (E2's list was committed with the
mapping). E3 was not committed; E4 is the change list of commit 374eb16,
which the sign-off runs use. No run left a router violation, a DRC
marker of the router's check or a wiring fault.

Slack before and after (E4)
---------------------------

The ECO stage times the base on R11's SPEF and the ECO layout on its own
extraction, with the functional constraints at the slow and the fast
corner (build/eco/quiesce/reports/eco_summary.rpt, the same figures in
the stage's run of sign-off run S11).

============================== ====== ====== ====== ====== ====== ====== ====== ======
Paths                          Setup SS      Hold SS       Setup FF      Hold FF
------------------------------ ------------- ------------- ------------- -------------
\                              R11    ECO    R11    ECO    R11    ECO    R11    ECO
============================== ====== ====== ====== ====== ====== ====== ====== ======
whole block                    92.4   77.4   19.9   19.8   315.9  315.8  9.0    9.0
into the seven moved pins      190.6  90.7   66.6   108.8  364.1  317.6  31.0   46.6
through the new nets           \-     77.4   \-     68.6   \-     317.6  \-     29.7
through every touched net      \-     77.4   \-     54.8   \-     317.6  \-     21.9
============================== ====== ====== ====== ====== ====== ====== ====== ======

Slacks are in ps. The block's worst setup path after the ECO is the
IDLE path, from queue 2's stored count through the tree to the held IDLE
bit (u_sync.status_hold[34] on spare_i29_flop_0). The block's worst hold
path is unchanged.

The port groups' worst slacks against the interface budgets, from the
timing model check's block side on the hand-off views of R11
(build/handoff) and of the ECO (build/handoff_quiesce), without clock
uncertainty:

========== ======= ======= ======= ======= ======= ======= ======= =======
Group      Setup SS        Hold SS         Setup FF        Hold FF
---------- --------------- --------------- --------------- ---------------
\          R11     ECO     R11     ECO     R11     ECO     R11     ECO
========== ======= ======= ======= ======= ======= ======= ======= =======
req0 in    182.3   174.2   80.6    80.7    367.5   367.4   38.4    38.5
req1 in    164.3   164.1   76.8    76.7    357.3   357.3   36.5    36.5
req2 in    195.7   143.3   81.9    82.0    373.1   361.7   42.6    42.6
req3 in    177.5   140.3   92.1    92.3    359.4   359.0   45.8    45.9
req0 out   294.5   276.2   193.6   210.8   430.6   417.7   95.6    100.3
req1 out   274.2   246.9   137.8   157.7   423.0   409.9   67.2    75.9
req2 out   270.6   242.5   140.4   161.5   413.3   400.5   67.2    76.0
req3 out   221.9   193.8   149.8   184.7   386.4   371.9   72.8    87.2
crd in     497.9   497.8   115.4   115.6   600.5   600.4   55.3    55.4
crd out    285.9   257.7   146.2   146.1   475.5   461.4   72.3    72.3
flit in    183.4   182.3   145.5   145.5   388.2   387.9   81.3    81.3
flit out   240.8   212.7   74.3    74.1    417.4   404.6   37.3    37.3
ring in    2380.7  2223.7  56.2    58.6    2694.6  2624.9  26.8    28.6
ring out   2804.2  2733.7  115.1   112.7   2903.4  2877.9  56.3    54.6
========== ======= ======= ======= ======= ======= ======= ======= =======

Every output group loses 18 to 28 ps of setup at SS for one reason. The
core's QUIESCE copy and the held IDLE bit are cleared by core reset
without a reset pin, so a gate of the change reads the core reset
synchronizer's output, whose net gains a pin and a wire to its island
(1.1 to 4.5 fF). The worst setup path of each output group starts at
that synchronizer, and it arrives 28 ps later at SS (flit_valid: 644.9
to 673.2 ps). The req2 and req3 inputs lose 37 to 52 ps through the
channels' ready gates, which the change moved onto spares, and the ring
paths lose up to 157 ps through the ring node's new read multiplexer
against a 5 ns period. Hold grows where the new loads slow a path.

Spares and nets
---------------

92 spares on 19 islands: 87 gates (33 NAND2, 25 NOR2, 10 INV, 7 BUF,
6 OAI22, 5 AOI22, 1 XOR2) and 5 flops. The change creates 92 nets, joins
76 nets of R11 and 23 tie nets of the islands, moves the clock pins of
three flops onto ring_clk leaves, and moves seven pins of R11's cells.
The router rerouted 88 more nets beside them.

What failed on the way
----------------------

- E1 missed setup by 26.8 ps on the IDLE path: the tree paired the two
  nearest terms of one polarity at a time, which chained the queue terms
  through 11 gates with long wires between the middle islands. Building
  the tree level by level took it to 7 gates.
- The first bad case of the ECO's equivalence moved an IDLE tree input
  and the checker gave no verdict after 850 s; a second moved a select
  cell's input onto its own output and was refused as a loop. The bad
  case now moves channel 0's ready gate onto channel 1's beat term and
  is found not equivalent in 39 s.
- The configuration's qualified crossings named only the RTL's held
  registers, so the spare flops that hold the new bits were not covered
  (review QE-1); they are named by their output nets.
