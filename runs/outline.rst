Frozen outline and the first clean route
========================================

The outline was frozen at RTL freeze from the depth-31 trial placement
(run P4): 8,214.6 um2 of placed cells and 4,119.8 um2 of macros at 48%
and 1.8:1 give a core of 443 rows of 3,978 sites, 214.812 x 119.610 um,
and a die of 216.972 x 121.770 um (26,420.7 um2). The floorplan script
now sizes the core from that frozen area (commit c0054cf). The placed
design fills 48.1% of the new core with cells and macros, against 53.7%
in the synthesis-sized core of P4.

Global route overflow (R1)
--------------------------

The first route of the frozen outline stopped at the global route:

.. code-block:: text

   FLOW STOP: the global route ends with 5 tracks of overflow
   M2    610939   81436   13.33%   1 / 0 / 4
   M7    369318  197229   53.40%   0 / 1 / 1
   Horizontal congestion  bbox = (80.37, 116.85) - (80.94, 117.42)
   srcs: ... req2_hdr[16] req2_hdr[19] ...

Every overflow gcell lay along the north pin edge between channels 1 and
2, among the input ports' hold buffers, which the repair after the global
route adds because the inputs have a minimum delay of 0 from the mean
clock arrival. At a placement density of 0.60 the larger core left the
logic just as packed near the pins. Two trials were run to the global
route from the same netlist:

==============================  ========  ==========  =========  ==========
Trial                           Overflow  Setup (ps)  Hold (ps)  Hold cells
==============================  ========  ==========  =========  ==========
density 0.60 (R1)               5         not timed   not timed  not counted
density 0.55                    0         +34.1       +10.0      695
router reserve lowered on M2,   0         +39.8       +10.1      1,020
M4, M6 and M7
==============================  ========  ==========  =========  ==========

The lower density spreads the north strip and keeps the router's track
reserve, so it was taken (commit c0fa116).

Detailed route markers (R2)
---------------------------

The next run routed with 98 markers left after four rounds, all at
x = 101.9 um, the pin edge of pool macro 6:

.. code-block:: text

   [WARNING DRT-9910] 98 violations are left after 4 rounds
   43 Metal Spacing, 29 Lef58SpacingEndOfLine, 15 Short,
   9 Lef58EolKeepOut, 2 Cut Spacing

In the trial route of the old outline every macro stood at an x that was
0.024 um past a multiple of the M5 pitch and on the M3 pitch. In the new
outline the pool pitch left macros at other offsets, and macro 6 was
half an M5 track off, so its M4 pins could not be reached cleanly. The
macro script now places every macro on a step of 0.432 um from the core
edge, which is a whole number of sites and of M3 and M5 tracks (commit
33c9850).

Routed (R3)
-----------

=====================  ==========
Figure                 R3
=====================  ==========
global route overflow  0
router markers         0
setup WNS at SS        +76.3 ps
hold WNS               +7.3 ps
cells                  56,460
cell area              13,056 um2
utilization            51%
=====================  ==========

These are the flow's own figures, on extracted wires, except the cell
count, which is sign-off's (standard cells without taps and fill). The sign-off run on
this layout is recorded in `signoff_s1 <signoff_s1.rst>`_.
