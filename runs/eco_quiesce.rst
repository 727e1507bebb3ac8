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

Figures from the ECO stage's own timing (R11's SPEF, new wires estimated
until sign-off extracts them).

============================== ========= ========= ========= =========
Paths                          Setup SS  Setup SS  Hold FF   Hold FF
                               before    after     before    after
============================== ========= ========= ========= =========
whole block                    92.4      77.4      9.0       9.0
into the seven moved pins      190.6     90.7      31.0      46.6
through the new nets           -         77.4      -         29.7
through every touched net      -         77.4      -         21.9
============================== ========= ========= ========= =========

Slacks are in ps. The block's worst setup path after the ECO is the
IDLE path, from queue 2's stored count through the tree to the held IDLE
bit (u_sync.status_hold[34] on spare_i29_flop_0). The block's worst hold
path is unchanged.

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
