Layer ranges for the long buses
===============================

The bus plan put the long buses on M6 and M7, and the first routed
layouts used every layer from M2 to M7 for every bus, because the flow
gives all signal nets one range. A trial gave each bus its own range with
the router's per-net layer command, set after the clock tree and again
before the global route, from the same net queries as the bus plan check.
All trials ran from the frozen outline's netlist (folder flow_layers).

=========================================================  =============================
Ranges                                                      Global route overflow
=========================================================  =============================
as planned, channel bus M4-M5                               14, north edge (x 53 to 89)
short buses M2-M5                                           5, north edge on M2, M4, M7
channel bus M2-M6                                           1, M6 at (82.6, 116.3)
channel bus free, long buses M6-M7                          3, M7 at (128 to 146, 76 to 82)
long buses M5-M7, tracker M4-M6, queue heads M4-M7,         0
short buses M2-M5
=========================================================  =============================

The last set routed with no overflow and no router markers, setup WNS
+66.2 ps and hold WNS +5.5 ps, with a detailed route of 592 s against
86 s without ranges. The bus plan check on it kept every segment within
its share (worst header enqueue 591 ps of 706), and the long buses moved
up: the beat slices ran 98% on M5 to M7 and the header enqueue 97%. Six
buses still failed the check's layer rule against the plan as written,
and 896 nets of the pool read-out also belong to the packer buses through
the bypass, so one range can't serve both.

The same hook, committed and run again from a clean folder (flow_hook),
ended its global route with one track of overflow, and the flow stops
there. The hook was taken out again (commit 6fbc01c) so that the layout
in sign-off is the one that the committed flow builds. The layer rule of
the bus plan stays open (signoff/pending).
