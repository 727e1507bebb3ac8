Release run S7
==============

S7 was ``signoff run signoff/iarb.toml --release`` in the clone of run S6,
after it had been brought to commit 11129a9 (documents, records and an
empty signoff/pending; the layout files of S6 were not rebuilt). It took
37 minutes, 30 of them in the port audit, and passed every release bar:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 386 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  drc          3 of 3 items passed, 792 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  clocks       16 of 16 items passed, 2220 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: setup_slack_ns=0.098443 hold_slack_ns=0.009201 power_mw=151.39
            die_area_um2=26421 cell_area_um2=8966.7 wire_length_um=6.6565e+05
   SIGNOFF PASS iarb: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check compared the run's figures with runs/signoff.csv, which
S6 had written, and found all 18 equal. The figures are those of S6.
Nothing stood open in signoff/pending. The project's own checks were not
run again in S7; they passed in S6 on the same layout files.
