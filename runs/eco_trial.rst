ECO trial: frame error bit
==========================

The trial rehearses the metal-only ECO stage on one change of a control
unit. It is not released: the change lives as patches in ``eco/trial/``,
and make applies them to a copy of the sources under
``build/eco/trial/src``. It was first run on the spare-cell layout R9
(``build/x_spare``), and then on the released layout R11 (commit
578825b), whose checksums ``eco/base.sha256`` holds. The figures below
are those of R11 unless they name R9.

Change
------

The ring node gains a sticky frame error bit, read as STATUS bit 3. A
byte that the node takes outside its wait after reset or after a broken
frame, but does not forward, sets it. That is the byte of a one-byte
frame or the second byte of a longer one. This node's read of STATUS
returns the bit and clears it, a set in the same cycle wins, and a ring
reset clears it.

=================== ==============================================================
Patch               Content
=================== ==============================================================
``spec.patch``      doc/interface.rst: the frame paragraph and the STATUS row
``rtl.patch``       rtl/iarb_ring.sv: the register, its set and clear terms, bit 3 of the read mux
``tb.patch``        the reference model takes bit 3 from the node, and the ring run reads
                    STATUS after each broken frame of ``odd_frames`` (bit 3 must be 1) and
                    again at once (it must be 0), after a first pair of reads with only
                    good frames (it must be 0)
=================== ==============================================================

Release 1.2 gives STATUS bit 3 to IDLE, so ``spec.patch`` no longer
applies to doc/interface.rst and make leaves it out. The trial's copy of
the sources keeps the release 1.2 interface, and its bit 3 there
contradicts the copy's RTL. The trial stays as the record of the stage's
rehearsal, and ``make signoff`` does not build it.

Mapping onto spares
-------------------

No tool writes the patch, so the change was mapped by hand onto nets of
the base netlist, found by tracing the ring node's cones in
``final.v``. The decode of register address 2 already existed as a net
(the read multiplexer uses it), and so did the reset, the input stage's
valid and skip bits, the good-data-byte term and the output stage's
next valid. ``eco/trial/logic.txt`` lists the nine cells with the nets
they join, and ``make eco_trial_changes`` (``eco/map_spares.py``) puts
each on the free spare of its kind on the island nearest the centre of
all the cells that the change joins (6.9, 96.9 um, at the west edge)
and writes
``eco/trial/changes.txt``.

=================== ======= =================================== =============
Spare               Island  Use                                 Island from
                                                                the centre
=================== ======= =================================== =============
spare_i21_nor2_0    i21     read of this node at address 2      20.9 um
spare_i21_nand2_0   i21     STATUS read, inverted               20.9 um
spare_i21_oai22_0   i21     next value of out_data[3]           20.9 um
spare_i21_nand2_1   i21     byte taken, inverted                20.9 um
spare_i21_nor2_1    i21     set term                            20.9 um
spare_i21_inv_0     i21     bit in true polarity                20.9 um
spare_i21_aoi22_0   i21     held or set, inverted               20.9 um
spare_i21_nor2_2    i21     next state with the ring reset      20.9 um
spare_i21_flop_0    i21     the frame error bit                 20.9 um
=================== ======= =================================== =============

On R9, whose islands had two NOR2 cells, the third NOR2 came from island
i28, and the farthest cell on a new net lay 27.8 um from its spare.

The flop's clock pin moves from its clk leaf to the ring_clk leaf of
``u_ring.in_valid``. Its SE and SI stay on the tie net, so the bit is on
no scan chain and is not scanned. The D pin of ``u_ring.out_data[3]``
moves to the OAI22's output, and the inverter that drove it before keeps
its input and loses its only load. The OAI22 and the AOI22 serve as
three-input gates with one net on two inputs.

Layout
------

``make eco FLOW_BUILD=build/flow`` checked the base against the sums,
applied the 49 lines of the list, rerouted and wrote everything into
``build/eco/trial``. The stage took 23 s in the router's session.

Twenty-two nets were touched: the 9 new nets, 9 nets of the design that
gained a load or (``_018574_``) lost one, the two clock leaves that the
flop left and joined, and the two tie nets of island i21. Beyond them
the detailed router moved the wires of three nets of the ring node,
``_018558_``, ``_018567_`` and ``_018568_`` (two on R9). The router
ended with no violation, and its check and the wiring check found none.

Timing on the extracted wires, before (the base's own SPEF) and after,
in ps:

============================== ======= =======
Slack                          Before  After
============================== ======= =======
worst setup, slow              92.4    92.4
worst hold, slow               19.9    19.9
worst setup, fast              315.9   315.9
worst hold, fast               9.0     9.0
out_data[3] D, setup, slow     2410.5  2286.7
out_data[3] D, hold, slow      99.9    73.4
out_data[3] D, setup, fast     2693.5  2637.1
out_data[3] D, hold, fast      42.8    32.0
============================== ======= =======

On the touched nets the worst setup slack is 2281.5 ps (slow) and the
worst hold slack 30.1 ps (fast). The new gate and its wires of about
20 um cost the path into out_data[3] 124 ps at the slow corner, which the
5 ns ring clock absorbs.

Checks
------

The bench on the changed copy (``make eco_trial_bench``) passed all 12
runs, on the testbench as it stands with the trial's patch. The ring run
printed the new checks::

   RESULT ring: frame error bit set by a one-byte frame and cleared by its read
   RESULT ring: frame error bit set by a three-byte frame and cleared by its read
   RESULT ring: frame error bit set by two frames without an idle and cleared by its read
   RESULT ring: frame error bit set by a long read frame and cleared by its read

The base-layer check (``make check_eco_base FLOW_BUILD=build/flow``)
found all 18 layers below M1 equal in 229 s, for example 2,740,710 V0
shapes and 961,572 SDT shapes on each side and no shape in the XOR. Its
bad cases (``make check_eco_base_bad``) each failed:

============================= ===========================================================
Case                          Result
============================= ===========================================================
NAND2x1 at (116.424, 61.020)  FAIL on 12 layers: well, fin (10 shapes of the XOR), gate,
moved by 54 nm                GCut, active, N and P select, LIG, LISD, V0, SDT and the
                              cell boundary
INVx1 at (152.118, 61.020)    FAIL on 8 layers: GCut, active, N and P select, LIG, LISD,
swapped for INVx2             V0 and SDT
missing file                  FAIL, cannot read a layout
file that is not a layout     FAIL, cannot read a layout
============================= ===========================================================

Equivalence of the ECO netlist with the changed RTL first gave no
answer on R9. The checker paired every register by name but the new one,
reported "registers without partner (none found): golden _9248_[0],
candidate spare_i21_flop_0", and stopped with exit 2 after 883 s. A
second run with both resets named, as its verdict suggested, stopped the
same way at its 900 s budget. The same job proved the base netlist
equal to the unchanged RTL in 13 s, so the spare flop's name was the
cause, since a metal-only change cannot rename the instance. The logic
description now names the RTL register that the flop stands for, the
change list carries that as a comment line
(``# register spare_i21_flop_0 u_ring.frame_error$_DFFE_PP_``), and
``make eco_trial_equivalence`` hands the checker a copy of the ECO
netlist in which only that instance is renamed. On R11 the checker
proved it equal to the changed RTL in 12 s (exit 0, mode replace,
scan_en held at 0, scan_out left out).

Sign-off's groups on the ECO layout of R11
(``make eco_trial_signoff FLOW_BUILD=build/flow``, four jobs):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  routing      5 of 5 items passed, 480 s
   PASS  slack        39 of 39 items passed, 508 s
   figures: wire_length_um=6.7611e+05 period_ns=1.176 setup_slack_ns=0.11726 hold_slack_ns=0.00836
   SIGNOFF PARTIAL iarb_eco_trial (not signed off): 4 passed

The frozen items base_layers, placement, pins, pin_order and outline
each found no change without an except list. Equivalence proved the ECO
netlist equal to the synthesis of the changed RTL
(``build/eco/trial/synth/iarb.v``), pairing the renamed register by
itself. The other groups of a whole sign-off run (lvs, drc, gatesim and
the rest) were not run on the ECO layout.

Run times
---------

=================================== ===========
Step                                Time
=================================== ===========
synthesis of the changed copy       14 s
bench, 12 runs                      6 s
ECO stage                           23 s
base-layer check                    229 s
bad cases of the base-layer check   about 420 s
equivalence, without the name (R9)  883 s and 779 s, no answer
equivalence, with the name          12 s
sign-off, four groups               about 600 s
=================================== ===========

Mix
---

On R9 the change took three NOR2 cells where an island had two, so the
third came from island i28, 24 um from i21. A sticky bit with a set
term, a clear term and a read-back took eight gates: three NOR2, two
NAND2, one inverter, the AOI22 and the OAI22, all of them used as
complex gates or inverters of the flop's QN. The buffers, the XOR2 and
the clock gate stayed free. Every island of R11 therefore has three
NOR2 and three NAND2 cells, and the same change then fits one island. A
change that adds a register must name, beside its flop, the RTL register
that it stands for, or the project's equivalence run finds no partner
for it.
