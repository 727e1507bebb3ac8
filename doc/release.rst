Release 1.0 of iarb
===================

Release 1.0 is the flat hard block iarb at TRACKER_DEPTH 31, in the
frozen outline of 216.972 x 121.770 um, built from commit 11129a9. Its
layout, R8 of the second bus plan, is unchanged since commit ce5536e. It
was signed off in run S6 and released by the release run S7. Both runs
gave SIGNOFF PASS (S7 with 29 checks, the record check included), every
own check passed on the layout, and signoff/pending is empty.

Hand-off
--------

``make`` builds the views from a clean checkout into build/handoff, where
MANIFEST.txt lists each file with its size and checksum, the commit and
the layout run. The views are described in the `integration notes
<integration.html>`_.

========================== =============================================
File                       Contents
========================== =============================================
iarb.odb, iarb.def         routed database and its DEF
iarb.gds                   layout, register files as empty cells
iarb.lef                   abstract with the pin order of the interface
iarb_slow.lib,             Liberty timing models of the functional mode
iarb_typical.lib,
iarb_fast.lib
iarb_shift_slow.lib and    timing models of the shift mode
the typical and fast ones
iarb_slow.spef and the     extracted parasitics (one set of rules, so
typical and fast ones      the three files are equal)
iarb.v                     netlist without fill
iarb.sdc, iarb_shift.sdc   constraints of both modes, self-contained
iarb_bus_plan.rst          the bus plan
MANIFEST.txt               sizes, checksums, commit and layout run
========================== =============================================

In the fresh clone of run S6 the DEF had the checksum e1267b69 (first
eight digits), the same as in the working folder.

Sign-off
--------

Two whole runs judged the release, both recorded in runs/signoff_s4_s6.rst
and runs/release.rst.

========= ============================================= ======== =========
Run       Command                                       Verdict  Time
========= ============================================= ======== =========
S6        ``make signoff SIGNOFF_ARGS=--record`` in a   PASS     55 min
          fresh clone of 82a4f74, empty build folder
S7        ``signoff run signoff/iarb.toml --release``   PASS     37 min
          on the layout of S6, at 11129a9
========= ============================================= ======== =========

In S6 every own check passed after the sign-off run: the scan flush of
all 17 chains, the four-state reset check, the clock check at three
corners, the bus plan check, utilization, SLVT share, floorplan, and the
hand-off pin, timing model and constraint checks, each with its failing
cases failing as they must.

Figures
-------

All from run S6 on layout R8.

=================================== ===================================
Figure                              Value
=================================== ===================================
setup slack, SS                     +98.4 ps
hold slack, FF, 8 ps uncertainty    +9.2 ps
clock skew, port registers          24.8 ps, within 10.5 ps of the mean
static drop                         VDD 1.45%, VSS 1.68% (estimate)
power on the workload               151.4 mW, 131.9 mW in the register
                                    files (estimate)
placed cells (no taps and fill)     59,154
die                                 216.972 x 121.770 um, 26,420.7 um2
worst bus segment                   550 ps, 46.8% of the period
read latency, flit rate             6 cycles, 100%
=================================== ===================================

Open items and weaknesses
-------------------------

No item stands open in signoff/pending. These weaknesses are known and
are not caught by any check:

- Figures that involve the register files rest on their abstracts (a LEF
  and a typical Liberty view, no layout): the macros' power (131.9 mW of
  151.4 mW), the static drop, and the delays of paths that touch them.
- Sign-off's mutants check caught 30 of 30 and 20 of 20 mutants of its
  default draw, 28 of 30 and 20 of 20 with seed 2 and 29 of 30 and 19 of
  20 with seed 3, and its four survivors change no output, as the proofs
  that ``make bench-mutants`` runs show (runs/mutants.rst).
- Equivalence takes an unknown of the RTL as either value, as sign-off's
  RTL check does. Without that the checker gave no answer on the read
  queues' head buffers.
- The testbench does not check scan_out, which the stitched chains drive
  in the final netlist. The scan flush checks the chains instead.
- The timing model may read up to 5 ps below the block's own slack, and
  its clock-to-output arcs carry no derates, so the chip applies its own
  cell derates to the block.
- The bus plan's delay estimates do not predict the routed delays, which
  are two to eight times larger; the routed figures are the ones that
  count.
- The hold margin at the fast corner is 9.2 ps beyond the 8 ps
  uncertainty.
