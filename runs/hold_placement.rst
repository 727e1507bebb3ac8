Hold cells on setup paths
=========================

On layout R8 the worst setup path at the slow corner ran from
``u_pool.alloc_line[5]`` to ``u_pool.alloc_line[1]`` (+87.1 ps in the
flow's final report, +98.4 ps in sign-off run S6). It passed through two
hold buffers in series on the branch of the launch flop's QN net that
feeds ``rebuffer870``, an INVx1 with five loads:

::

     7    5.0   63.2   91.2  352.6 v u_pool.alloc_line[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   12.8   45.9  398.5 v hold15781/Y (BUFx2_ASAP7_75t_R)
     1    0.8   11.5   29.6  428.1 v hold15782/Y (BUFx2_ASAP7_75t_R)
     5    8.0  123.0   61.4  489.5 ^ rebuffer870/Y (INVx1_ASAP7_75t_R)

Cause
-----

The loads of ``rebuffer870`` are the write address pins ``waddr_in[5]``
of the pool register files 0 to 2 (the first through a BUFx3) and two
gates of the allocator. At the fast corner a register file input holds
50 ps past its clock, and the register files' clock arrived 32 ps after
the launch flop's (166.5 ps against 134.7 ps). The path to
``u_pool.g_ram[2].u_ram.u_macro/waddr_in[5]`` met hold by only 18.4 ps
with the two buffers in place. Hold repair in the clock tree stage had
buffered the first driver of that path, the flop's QN, since the setup
slack behind it stayed above the repair's setup margin of 0. The branch
that it delayed also carries the allocator's setup path, and the two
buffers cost that path about 75 ps.

Of the 300 worst setup paths of R8, ten carried hold cells, all of them
paths whose net also fed a register file input.

Fix
---

Hold repair now runs twice in the clock tree and global route stages.
The first pass keeps a setup margin of 150 ps, so it places its cells
only on branches whose paths keep that much setup slack, which moves
them past the shared net onto the branches to the register files. The
second pass, with no setup margin, mends whatever the first could not.
Setup repair in the same two stages now also aims at 60 ps of slack (5%
of the period) rather than zero, so that the setup slack that the first
hold pass protects is there when it runs.

Another idea was tried and dropped: delay cells placed ahead of
every register file input that missed hold (161 pins padded), before
the usual repair. It left hold cells on three of the 100 worst paths and
the block's setup slack fell to +35.3 ps.

Runs
----

All runs are the flow's final figures at the slow corner on extracted
wires. Run R9 is the layout with spare cells and the two-pass hold
repair (commit 822dc69), R10 adds the setup margin (commit 0432928),
R11 is the released layout with a third NAND2 and NOR2 in each spare
island (commit 578825b), and runs A to C are trials in their own build
folders from the same netlist.

===== ====== ============================ =========== ============= ============ =========
Run   Spares Hold repair                  Hold cells  Worst 100     alloc_line   Block WNS
                                          (tree, GR)  with hold     [5] to [1]
===== ====== ============================ =========== ============= ============ =========
R8    no     one pass                     1374, 1231  1 (2 cells)   +87.1 ps     +87.1 ps
A     yes    one pass                     1425, 594   3 (6 cells)   +98.6 ps     +73.0 ps
B     no     two passes                   1622, 1101  30 (65 cells) +175.5 ps    +76.0 ps
C     yes    inputs padded, one pass      1407, 663   3 (6 cells)   +78.3 ps     +35.3 ps
R9    yes    two passes                   1435, 768   0             +149.8 ps    +53.3 ps
R10   yes    two passes, setup margin     1507, 479   0             +195.6 ps    +127.5 ps
R11   yes    two passes, setup margin     1236, 1047  2 (2 cells)   +175.3 ps    +92.4 ps
===== ====== ============================ =========== ============= ============ =========

On R9 the allocator path gained 62.7 ps over R8 and carries no hold cell,
and none of the 100 worst setup paths carries one (five of the worst
300 do, on paths from the port registers to the queue register files at
+125 ps and more). In run B, without spare cells, the first pass placed
992 hold cells at the global route, and 30 of the 100 worst paths carry
them, so the setup margin of the first pass does not keep every hold
cell off near-critical paths: it protects only the paths whose slack at
that stage is under the margin.

The worst setup path on R9 is a different one, from
``u_q1.drain[1]`` to ``u_arb.rwd_credit[6]`` (+53.3 ps), with no hold
cell. Its launch clock arrives at 271.2 ps (late, with the 5% derate)
and its capture clock at 224.0 ps (early), of which the clock
reconvergence pessimism removal gives back 25.3 ps, and its 27 stages of
logic take 1,050 ps. In R8 the same launch registers fed the arbiter's
header grant at +90.7 ps. The spread of block WNS over runs A to C and R9
(+35 to +76 ps with the same netlist) shows how much the repair's
outcome above its own target moves with small changes, since setup
repair aimed only at zero slack plus its allowance for the wires to
come. With the 60 ps margin (R10) the repair works every path up to
that slack: the worst path is then ``u_trk1.index[1]`` at +127.5 ps,
the allocator path gains 108.5 ps over R8, and one of the 300 worst
setup paths carries hold cells, at +179 ps. Hold stays at +9.7 ps and
the SLVT share falls from 3.52% to 2.79%.

On R11 the two worst paths, from ``u_q2.drain[0]`` to the arbiter's
``grant_hdr[53]`` and ``grant_hdr[73]`` (+92.4 and +96.2 ps), each end in
one BUFx2 hold cell (about 33 ps) placed at the global route right at
the endpoint's D pin. That cell delays only the branch to the endpoint
that needs it, for a short path of its own, so it is the placement that
the finding asked for; the endpoint's setup path pays for it because the
two paths share the last net. Of the 300 worst setup paths, ten more
carry hold cells, all at +170 ps or more, where one pair of hold cells
on a port register's output serves several tracker endpoints.
