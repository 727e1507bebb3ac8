Release 1.2 ECO: port quiesce
=============================

Release 1.2 adds port quiesce, the CTRL and REVISION registers and STATUS
bit 3 (IDLE) to release 1.1, as specified in the `interface
<interface.html>`_. The change is made in metal and via layers only, on
the released layout R11, with the spare cells that the layout carries
(`spare cells <spare_cells.html>`_). The RTL and layout scripts of 1.1
are left as they are and still build R11. The RTL change is the patch
eco/quiesce/rtl.patch, which make applies to a copy of the sources, and
the gates that implement it on R11 are written by eco/quiesce/logic.py
into eco/quiesce/logic.txt, with the meaning of every net of R11 that
they join. eco/map_spares.py turns that into the change list
eco/quiesce/changes.txt, and the ECO stage (flow/eco.tcl) applies the
list to a copy of R11 in build/eco/quiesce. Release 2.0 takes the change
into the RTL itself, so these files are found in commit 6b3580a, from
which run S11 built release 1.2, and not in later commits.

RTL change
----------

============================ ========== ==================================
Register                     Clock      Function
============================ ========== ==================================
u_ring.quiesce               ring_clk   CTRL bit 0, cleared by ring reset
u_sync.cfg_hold[8]           ring_clk   QUIESCE held for the crossing
u_sync.quiesce               clk        the core's copy, cleared by core
                                        reset
u_sync.status_hold[34]       clk        IDLE held for the crossing
u_sync.status_idle_copy      ring_clk   the ring's copy of IDLE, cleared
                                        by the core reset in the ring
                                        domain
============================ ========== ==================================

QUIESCE joins the configuration handshake as a ninth bit beside
STARVE_BOUND, so a write of either register starts a transfer of both,
and the core loads it when the synchronized toggle changes. IDLE joins
the status handshake beside the overflow bits. The ready register of
each channel takes the core's QUIESCE into its next value: it stays 1
only while the skid register is free and either QUIESCE is 0 or the
channel's next state still expects a write's second transfer. IDLE is
the core's QUIESCE together with one empty term for each channel (port,
skid, expected second transfer and ready registers all clear), one for
each class queue (nothing stored, head buffer empty, no read in flight),
the grant register and the packer (flit register, count of the last flit
sent, line list, read in flight, data buffer, open flit count and owed
data flits all clear).
The read multiplexer of the ring node returns CTRL at address 3 and
0x01 at address 8.

Mapping onto the spares
-----------------------

The gates are drawn only from the island mix: INVx2, BUFx2, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, XOR2x1 and the scan flop SDFHx1. A flop's QN
gives the complement of the stored value, so every new flop stores the
RTL value and its complement is used where a gate needs it. A two-way
select is one AOI22 or OAI22 fed with the complements of both data
inputs. IDLE's 32 terms are combined as a tree of NAND2 and NOR2 built
level by level, pairing the nearest terms of one polarity, which keeps
its depth at seven gates. The queues' stored-count compares are weak
gates with loads of their own, so each is buffered before its long wire
into the tree. The mapper takes each gate's spare from the
island nearest the drivers of its inputs and the cells that it feeds.

=========================== ===== ================================ =========== ========
Part                        Cells Kinds                            Islands     Farthest
=========================== ===== ================================ =========== ========
channel gating and empty    20    4 OAI22, 4 INV, 8 NAND2, 4 NOR2  i28 to i31  21.0 um
configuration, ring side    5     AOI22, XOR2, NOR2, INV, flop     i21         10.7 um
configuration, core side    6     AOI22, INV, NOR2, 2 BUF, flop    i28         24.7 um
status handshake            6     2 AOI22, NOR2, INV, 2 flops      i14 i21     43.7 um
                                                                   i28 i29
ring node registers         19    6 NAND2, 6 NOR2, 3 INV, 2 OAI22, i07 i14     48.9 um
                                  AOI22, flop                      i15 i21
                                                                   i22 i28
IDLE tree                   36    19 NAND2, 12 NOR2, 5 BUF         13 islands  27.4 um
=========================== ===== ================================ =========== ========

The change takes 92 spares (87 gates and 5 flops) on 19 of the 35
islands. Distances are from the island's centre to the mean of the
cells that the gate joins. The plan sized each island for eight gates
and two flops within 30 um, and this change is ten times that, so the
west islands run short of OAI22 and AOI22 cells and seven gates are
taken 40 to 49 um from their logic. Each of them is on ring_clk (5 ns)
or on the status mux, whose path has over 800 ps of slack, so none of
them is on a path that the distance could break.

New flops
---------

=========================== ================ ========================== =========================================
Register                    Spare            Clock pin joined to        Reset
=========================== ================ ========================== =========================================
u_ring.quiesce              spare_i21_flop_1 ring_clk leaf of out_data  next value forced to 0 while the ring
                                                                        reset is asserted
u_sync.cfg_hold[8]          spare_i21_flop_0 ring_clk leaf of cfg_hold  none, as the other held bits
u_sync.quiesce              spare_i28_flop_0 its own clk leaf           next value forced to 0 while the core
                                                                        reset is asserted
u_sync.status_hold[34]      spare_i29_flop_0 its own clk leaf           none, as the other held bits
u_sync.status_idle_copy     spare_i14_flop_0 ring_clk leaf of the       next value forced to 0 while the core
                                             status copies              reset in the ring domain is asserted
=========================== ================ ========================== =========================================

The spare flops have no reset pin, and neither have the design's scan
flops: every reset of the design is synchronous through the next-state
logic, and the new flops follow that. The spares were sinks of the clk
tree, so the two core flops keep their own leaf and a balanced clock.
The three ring flops are moved onto the ring_clk leaf nets of the
registers beside them.

The five flops stay off the scan chains. Their SE and SI stay tied low,
so in shift mode they capture their functional next value. Joining them
to a chain would cut two chains and change the chains' inversion parity
that the scan flush expects. The cost is test coverage: the five flops
cannot be loaded or read by scan, and 62 of the 87 gates reach only
them, so their stuck-at faults are not observed by a scan test. The
other 25 gates drive scanned registers (the four ready registers,
out_data[0] and out_data[3] of the ring node, and the send gate of the
configuration handshake) and are observed through them.

Nets of R11
-----------

The change joins 76 nets of R11: the next-value nets of the four ready
registers and of out_data[0] and out_data[3], the complements of the
port, skid, expected-beat and ready registers, the queues' stored-count
compare and buffer bits, the packer's and grant register's state, the
ring node's address decode and access terms, the handshakes' send, keep
and load terms, and the reset terms of both domains. eco/quiesce/logic.txt
names each with its meaning. Seven old pins move to new nets: the D pins
of the four ready registers, of out_data[0] and out_data[3], and the A2
input of the configuration handshake's send gate.

Review
------

A reviewer with no part in the change read its specification and this
mapping before the ECO was signed off. The serious findings are rows
QE-1 to QE-5 of the `design review <design_review.html>`_. The lesser
ones, and what became of them:

- The first bad case of the ECO's equivalence moved an input of the
  IDLE tree, and the checker gave no verdict after 850 s. The bad case
  now moves the B2 input of the first select cell of the change (the
  channel 0 ready gate), whose effect reaches a port.
- The ECO stage checks no slew or capacitance. The inverter that gives
  queue 2's stored-count compare drove 16.9 fF at 268 ps of slew at the
  slow corner, against a limit of 320 ps. The four compares are now
  buffered by spare BUFx2 cells at the tap, and sign-off's electrical
  check judges the ECO layout.
- This document gave IDLE 41 terms and said that the core flops keep
  their clock while the change list moved them. Both were corrected.
- Scan patterns made for release 1.1 no longer hold for the ready
  registers, out_data[0], out_data[3] and the configuration's send gate,
  which now capture new logic. The project keeps no pattern set; one
  made for the chip must be made from the 1.2 netlist.
