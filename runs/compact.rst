Compact outline, first routes
=============================

Release 2.0 lays iarb out anew in a die of 193.806 x 108.540 um
(21,035.7 um2), within the 21,137 um2 that the specification now allows.
The floorplan rule of the earlier releases gives this outline from the
frozen placed area at a starting utilization of 60.5% (doc/bus_plan.rst,
Floorplan). All 16 register files stand in one row of facing pairs along
the south edge, so that the logic has one band 70.8 um high.

Global route overflow (G1 to G5)
--------------------------------

The first placement at a density of 0.68 reached the global route with
setup +74.1 ps and hold +9.8 ps after the stage's repair, but its last
route overflowed by one gcell:

.. code-block:: text

   FLOW STOP: the global route ends with 1 tracks of overflow
   M4    501061   221717   44.25%   1 / 0 / 1
   Horizontal congestion  capacity:14 usage:15
   bbox = (83.22, 90.06) - (83.79, 90.63)

The first route of the same run had overflowed by one gcell at
(84.9, 68.4) on a vertical layer. Cell density in 10 um windows around
both gcells was 0.77 and 0.89, as it was at the same height under every
channel (0.80 to 0.89), against 0.75 to 0.78 lower in the band. The
station boxes hold the port registers at 25%, and the trackers, the
input ports' hold buffers and the beat logic fill the rest of the box
above the placer's target. Four trials from the same netlist each moved
the overflow rather than removing it:

=======================================  ========  =================================  ==========
Trial                                    Overflow  Where                              Setup (ps)
=======================================  ========  =================================  ==========
density 0.68, reserve 0.25 / 0.10 (G1)   1         M4 in the channel 2 station box    +74.1
G1, placement routability-driven (G2)    1         the same gcell                     +74.1
horizontal reserve 0.05 (Ga)             1         M5 over queue macro u_q0.u_ram1    +84.7
density 0.64 (Gb)                        1         M7 over pool macro 3               +73.7
Ga, reserve 0.10 over the macros (Gc)    659       along every macro edge             +79.4
vertical reserve 0.20, horizontal 0.05   0                                            +82.3
(G5)
=======================================  ========  =================================  ==========

Reserve is the share of each layer's tracks that the global route holds
back for the detailed router, on the vertical (M3, M5, M7) and horizontal
(M4, M6) layers. The region adjustment of Gc is applied on top of the
layer's own, so that it took capacity away over the macros instead of
giving it back, and was dropped. Ga and Gb show that the design runs at
the edge of the reserve on every layer near the macro row, and the
reserves of G5 were taken. R11 had routed clean in 61 s of detailed
routing with the larger reserve, so some of it could go.

First routes (C1 to C3)
-----------------------

Run C1 routed G5 with no router violation, setup +90.7 ps and hold
+8.9 ps on the flow's extraction. The bus plan check failed on five
rules. Half of the north pins now stand on M7, because M5 alone has
fewer than two tracks a pin on the shorter edge, and the flit bus was
planned on M2 to M5, so its 522 pin wires counted as off the plan. The
pool read-out took 113 repeaters against the 35 of R11's plan, and 36
wires of the pool read-out, 11 of the header enqueue and one of the
tracker bus jogged on M2 and M3 up to 22 um from a pin. Sign-off's
timing, IR and electrical groups passed on C1 (run T1), with a static
drop of 2.21% on VDD and 1.22% on VSS.

Run C2 routed the flit bus on M2 to M7, as the channel bus already was,
and the plan took the repeater counts of the compact placement (113 on
the pool read-out, 8 on the header enqueue). The detailed route stage
routes off-plan bus nets again, and three rounds left 86, 24 and 10 of
them. Twelve wires of six nets stayed off the plan, on the header
enqueue, beat slices and pool read-out, and the check failed on those.

Run C3 routed again for up to six rounds, which left 86, 24, 10, 6, 2
and 2 nets. Its routed check still failed on the two.

Runs over the macro row (G6 to G17, C4)
---------------------------------------

The review of the compact plan found 404 nets of C1 that ran more than
40 um over the register files, up to 97 um (design review CR-1). Most
were pool read-out bits that left their macro pin on M6, which was
nearly empty over the macro row, and ran east along the row before
rising. ``make check_macro_runs`` now measures the longest run of each
net over the macro row, and gives 804 nets over 40 um on C1, 375 on C3
and 196 on R11.

Blocking M6 over the macros while routing kept the wires off the row,
but every wire from a macro pin then had to rise in the few tracks
beside the pins, and the global route overflowed at the macro tops:

=======================================================  ========
Trial                                                    Overflow
=======================================================  ========
M6 blocked over every macro (G6)                         1,021
a strip of 3 um along each pin edge left free (G7)       24
a strip of 5 um (G8)                                     5
macro-grid M7 straps every 8.64 um, not 4.32 (G9)        6
macro-grid M5 straps every 4.32 um, not 2.16 (G10)       5
strips of 5 and 6 um on pool and queue macros (G11)      11
one tie cell for each register file's constant pins      7
(G12)
strips of 6.0 and 6.8 um (G13)                           10
vertical reserve 0.15 (G14)                              7
only the back 1 um of each macro blocked (G15)           7
the queue macros left free (G16)                         17
M6 capacity cut by 80% over the macros, no blockage      3,180
(G17)
=======================================================  ========

From G12 on, one tie cell drives every mask pin of a register file,
where repair had given each of the 1,065 constant pins a tie cell of its
own whose wire rose over the macro. The last overflows of G12 to G15
lay at the east ends of pool pair 3 and queue pair 0, where the traffic
from the pool pairs to the packer rose at the last free column. Run C4
kept G15's blockage and put a buffer on every read data pin, held with
the beat selects in a fence over each pair. Its global route was clean
and it routed with no violation, setup +84.1 ps and hold +9.5 ps, but
139 nets still ran over 40 um, 105 of them from a read pin to its buffer
at the far end of the fence, and 177 bus nets stayed off their layers
after six rounds. Three trials from C4 (E1 to E3) showed that the
blockage caused most of the off-plan wires (26 nets without it against
177) and that the tie cells relieved the global route (two overflowing
gcells with a tie cell for each pin).

Run C5 moved both fences over the pair channels, the read buffers just
above the macros and each pool pair's beat selects above them, without
a blockage. Its global route overflowed by one track in one gcell in
the north strip, at a different place in each of five trials (placement
density 0.66 and 0.67, core M6 straps every 21.6 um, a vertical reserve
of 0.15), and was clean only once the horizontal reserve went too. Its
first detailed route then left 276 bus nets off their layers, against 86
on C3, so C5 was not taken (commit d2d7873 holds its settings).

The released layout (C6)
------------------------

The released layout keeps C3's placement and global route. Six rounds of
routing off-plan nets again left two nets on C3, the last jogs that the
bus plan check found within 1.4 um and 41.8 um of a pin. The detailed
route stage now measures a wire as the check does, from both ends of its
centre line, and routes a net that stays off its layers again together
with every net whose wire lies within 2 um of the stray shape.
On C6 the six rounds left 91, 17, 4, 2, 2 and 1 nets and none after
the last, so the wider rerouting was not needed. C6 routed with no
router violation, setup +80.1 ps and hold +10.5 ps on the flow's
extraction, and the bus plan check passed every rule on every bus, the
worst segment 595 ps (50.6%, header enqueue). It was rebuilt byte for
byte in a fresh clone by run S13, which signed it off (SIGNOFF PASS,
setup +103.9 ps at SS, hold +9.7 ps at FF, static drop 2.21% and 1.23%,
die 21,035.7 um2). Its runs over the macro row are those of C3 (798
nets over 40 um, up to 126 um), which stay open.

=============================  ========  ========  ========  ========  ========
Figure                         C1        C3        C4        C5        C6
=============================  ========  ========  ========  ========  ========
global-route overflow          0         0         0         0         0
router violations              0         0         0         not run   0
bus nets off plan, at the end  286       1         177       276       0
bus plan check                 5 fail    2 fail    6 fail    not run   pass
runs over 40 um                804       798       139       not run   798
setup, flow (ps)               +90.7     +80.1     +84.1     +105.9    +80.1
hold, flow (ps)                +8.9      +10.5     +9.5      +9.4      +10.5
=============================  ========  ========  ========  ========  ========

C5's setup and hold are those of its global route, and its off-plan
count that of its first round. Runs over 40 um are
counted by the present check, which joins a run across the pair
channels. Not checked: the bus plan check of C5, the over-macro runs of
C5, and a sign-off of C3 to C5.
