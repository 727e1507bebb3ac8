ECO trial: frame error bit
==========================

The trial rehearses the metal-only ECO stage on one change of a control
unit. It is not released: the change lives as patches in ``eco/trial/``,
and make applies them to a copy of the sources under
``build/eco/trial/src``. The base was the spare-cell layout in
``build/x_spare``, whose checksums ``eco/base.sha256`` holds until the
released layout replaces them.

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

=================== ======= =================================== ============= ==============
Spare               Island  Use                                 Island from   Farthest cell
                                                                the centre    on its nets
=================== ======= =================================== ============= ==============
spare_i21_nor2_0    i21     read of this node at address 2      21.1 um       23.7 um
spare_i21_nand2_0   i21     STATUS read, inverted               21.1 um       25.0 um
spare_i21_oai22_0   i21     next value of out_data[3]           21.1 um       17.3 um
spare_i21_nand2_1   i21     byte taken, inverted                21.1 um       27.8 um
spare_i21_nor2_1    i21     set term                            21.1 um       26.0 um
spare_i21_inv_0     i21     bit in true polarity                21.1 um       2.3 um
spare_i21_aoi22_0   i21     held or set, inverted               21.1 um       24.9 um
spare_i28_nor2_0    i28     next state with the ring reset      21.2 um       25.0 um
spare_i21_flop_0    i21     the frame error bit                 21.1 um       23.8 um
=================== ======= =================================== ============= ==============

The flop's clock pin moves from its clk leaf to the ring_clk leaf of
``u_ring.in_valid``. Its SE and SI stay on the tie net, so the bit is on
no scan chain and is not scanned. The D pin of ``u_ring.out_data[3]``
moves to the OAI22's output, and the inverter that drove it before keeps
its input and loses its only load. The OAI22 and the AOI22 serve as
three-input gates with one net on two inputs.

Layout
------

``make eco FLOW_BUILD=build/x_spare`` checked the base against the sums,
applied the 49 lines of the list, rerouted and wrote everything into
``build/eco/trial``. The stage took 17 to 40 s in the router's session
and 59 s with the GDS merge.

Twenty-three nets were touched: the 9 new nets, 9 nets of the design
that gained a load or (``_018574_``) lost one, the two clock leaves
that the flop left and joined, and the three tie nets that the taken
spares left. Beyond them the detailed router moved the wires of two nets,
``_013008_`` and ``_018542_``, both of the ring node. Sign-off's frozen
check counts the same 25 nets as rerouted. The router ended with no
violation (five after its first pass), and its check and the wiring
check found none.

Timing on the extracted wires, before (the base's own SPEF) and after,
in ps:

============================== ======= =======
Slack                          Before  After
============================== ======= =======
worst setup, slow              53.3    53.3
worst hold, slow               25.6    25.6
worst setup, fast              307.1   307.1
worst hold, fast               9.2     9.2
out_data[3] D, setup, slow     2407.2  2285.8
out_data[3] D, hold, slow      102.3   77.0
out_data[3] D, setup, fast     2691.6  2637.0
out_data[3] D, hold, fast      44.7    33.7
============================== ======= =======

Through the new nets, the worst setup slack is 2285.8 ps (slow, into
out_data[3]) and 2367.4 ps into the new flop. The worst hold slack is
33.7 ps (fast, from the new flop into out_data[3]) and 62.1 ps on the
flop's own loop. The new gate and its wires of about 20 um cost the
path into out_data[3] 121 ps at the slow corner, which the 5 ns ring
clock absorbs.

Checks
------

The bench on the changed copy (``make eco_trial_bench``) passed all 12
runs. The ring run printed the new checks::

   RESULT ring: frame error bit set by a one-byte frame and cleared by its read
   RESULT ring: frame error bit set by a three-byte frame and cleared by its read
   RESULT ring: frame error bit set by two frames without an idle and cleared by its read
   RESULT ring: frame error bit set by a long read frame and cleared by its read

The base-layer check (``make check_eco_base``) found all 18 layers below
M1 equal, in 186 s and again in 218 s on the files of the last ECO run, for example 2,737,163 V0 shapes and 958,834 SDT
shapes on each side and no shape in the XOR. Its bad cases
(``make check_eco_base_bad``) each failed:

============================= ===========================================================
Case                          Result
============================= ===========================================================
NAND2x1 at (116.424, 61.020)  FAIL on 12 layers, among them fin (10 shapes of the XOR),
moved by 54 nm                V0 (18), LISD (8), SDT (4) and the cell boundary (1)
INVx1 at (146.664, 61.020)    FAIL on 6 layers: GCut (1), active (2), LIG (1), LISD (2),
swapped for INVx2             V0 (1) and SDT (2)
missing file                  FAIL, cannot read a layout
file that is not a layout     FAIL, cannot read a layout
============================= ===========================================================

The two layout cases took 240 s and 193 s, and the whole target 454 s.

Equivalence of the ECO netlist with the changed RTL first gave no
answer. The checker paired every register by name but the new one,
reported "registers without partner (none found): golden _9248_[0],
candidate spare_i21_flop_0", and stopped with exit 2 after 883 s. A
second run with both resets named, as its verdict suggested, stopped the
same way at its 900 s budget. The same job proved the base netlist of
``build/x_spare`` equal to the unchanged RTL in 13 s, so the spare
flop's name was the cause, since a metal-only change cannot rename the
instance. The logic description now names the RTL register that the
flop stands for, the change list carries that as a comment line
(``# register spare_i21_flop_0 u_ring.frame_error$_DFFE_PP_``), and
``make eco_trial_equivalence`` hands the checker a copy of the ECO
netlist in which only that instance is renamed. The checker then proved
it equal to the changed RTL in 10 s (exit 0, mode replace, scan_en held
at 0, scan_out left out).

Sign-off's equivalence group proved the ECO netlist equal to the
synthesis of the changed RTL (``build/eco/trial/synth/iarb.v``) without
any name, as it pairs renamed registers by itself:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        39 of 39 items passed, 503 s
   PASS  routing      5 of 5 items passed, 589 s
   figures: wire_length_um=6.7902e+05 period_ns=1.176 setup_slack_ns=0.074278 hold_slack_ns=0.009043
   SIGNOFF PARTIAL iarb_eco_trial (not signed off): 4 passed

The frozen items base_layers, placement, pins, pin_order and outline
each found 0 changes (cells added, removed, resized and moved 0, nets
rerouted 25) without an except list. Equivalence proved 535 outputs,
13,329 registers' next states, clocks and resets and 2,320 macro inputs
with scan_en at 0. Routing found 0 opens of 60,626 signal nets, 0
violations and 0 shorts. The run was
``make eco_trial_signoff FLOW_BUILD=build/x_spare``, 601 s with four
jobs. Make ran the ECO stage once more before the base-layer check,
since doc/bus_plan.rst had changed, and it gave the same summary. Two
later runs of the stage wrote byte-identical DEF and netlist files.

Run times
---------

=================================== ===========
Step                                Time
=================================== ===========
synthesis of the changed copy       14 s
bench, 12 runs                      6 s
ECO stage with GDS merge            59 s
base-layer check                    186 s and 218 s
bad cases of the base-layer check   454 s
equivalence, without the name       883 s and 779 s, no answer
equivalence, with the name          10 s
sign-off, four groups               601 s
=================================== ===========

Mix
---

The change took three NOR2 cells where an island has two, so the
third came from island i28, 24 um from i21. A sticky bit with a set
term, a clear term and a read-back took eight gates: three NOR2, two
NAND2, one inverter, the AOI22 and the OAI22, all of them used as
complex gates or inverters of the flop's QN. The buffers, the XOR2 and
the clock gate stayed free. The trial suggests a third NOR2 in each
island. A change that adds a register must name, beside its flop, the
RTL register that it stands for, or the project's equivalence run finds
no partner for it.
