Register-file activity, RTL against the netlist
-----------------------------------------------

The pool files are enabled at 37.34% of the edges in the RTL activity
run and at 40.9% in sign-off's run of the final netlist. Both counts
are right for the run they come from, but the two runs do not apply the
same workload. The RTL activity run uses the project's simulator, and
sign-off runs the testbench in Verilator. The testbench draws all its
stimulus from its own generator, so that a seed gives the same run on
every simulator, but ``generate_request`` passes two arguments that
both draw from it, the gap before a request (``draw_gap``) and the gap
before its second beat. The language leaves the order in which a call's
arguments are evaluated open. The project's simulator takes them first
to last and Verilator last to first, so the two runs give different gaps
to each request wherever either percentage lies between 0 and 100. The
first phase of the workload (every request valid, no beat gaps) comes
out the same in both, with 3,391 headers and 1,676 data flits after its
3,000-cycle window. From the second phase on the runs part, and the RTL
activity run moves 4,717 flits in 6,459 cycles where sign-off's run
moves 5,159 in 6,449.5 ns. With the two draws taken last first in a
copy of the testbench, the project's simulator gives sign-off's 5,159
flits, and the activity test itself reports 2,638 loads and 2,658 clock
pulses of each pool file in 6,449 cycles (40.91%).

A monitor on each file's ports counted, in the same run, the edges at
which the enable was set, the edges in reset, the gated clock pulses
and the time for which the enable and the gate enable were high. On
sign-off's stimulus (the RTL in Verilator with sign-off's seed) it finds
exactly the figures that sign-off reads from the netlist.

================================= =============== =============== ===============
Pool file, read port              RTL activity    RTL, sign-off's Final netlist,
                                  run             stimulus        run S19
================================= =============== =============== ===============
Flits, transfers                  4,717, 7,245    5,159, 7,960    5,159, 7,960
Clock edges, run length           6,459, 6,459.5  6,450, 6,449.5  6,449, 6,449.5
                                  ns              ns              ns
Edges with ``ren`` set            2,412           2,638           (not counted)
Time with ``ren`` high            2,412.0 ns      2,638.0 ns      2,638.0 ns
Edges in reset, gate open         20              20              (not counted)
Time in reset, gate enable high   19.4 ns         19.5 ns         19.5 ns
Gated clock pulses                2,432           2,658           2,658
Enable share                      37.34%          40.90%          40.90%
Clock share                       37.65%          41.21%          41.21%
================================= =============== =============== ===============

The two ways of counting agree on the same stimulus. The enables are
registered, so an enable that is set at an edge is high for exactly one
period, and the count of enabled edges equals the high time in
nanoseconds. The activity test reports as load % the edges with the
enable set over all core clock cycles, reset cycles included in the
divisor but not in the count. Sign-off gives each enable pin its share
of high time over the whole run from time zero, and each clock pin its
toggles over the same time. The 20 cycles of reset add 19.5 ns to the
gate enables (``wen || !rst_n`` and ``ren || !rst_n``) and 20 pulses to
each gated clock, 0.30% of the run, which the clock pins carry and the
macro enable pins do not. The queue files agree in the same way (queue
0 and 2: 1,354 enabled edges and 1,374 pulses, queue 1: 1,330 and 1,350,
queue 3: 1,284 and 1,304 on sign-off's stimulus).

The power of layout W6 (117.49 mW, run S19) rests on the clock pins'
toggles in sign-off's run, 2,658 pulses a pool file (41.2% of the cycles)
and 1,304 to 1,374 a queue file, so it includes the reset pulses and
uses Verilator's stimulus. The reset pulses cost about 0.27 mW
(20 pulses of 2.69 pJ on 32 clock pins over 6,449.5 ns). Neither the
37.34% of the activity test nor the 40.9% of the enable pins enters the
figure. Until the testbench draws the two gaps in separate statements, the
activity test checks the gates on a lighter workload than sign-off's,
and its shares must not be used to estimate power. Drawing the beat gap
first keeps sign-off's workload, and with it the power, as it is now.
Note that the excerpt of the activity report in
runs/power/activity_rtl.txt was taken before the reset was ORed into
the enables and shows 2,412 clocked edges, where the present RTL gives
2,432 (runs/power/activity_trace.txt).

Static drop of layout W6
------------------------

The static VDD drop rose from 1.73% (12.1 mV) on layout F9 to 2.11%
(14.8 mV) on W6, although the block draws 117.49 mW instead of 177.26 mW
and the mean drop fell from 3.67 to 3.56 mV. The grid is the same on
both layouts. The rails on M1 and M2 reach the M5 straps through via
stacks every 10.8 um, the first at x = 9.18 um and the last at
x = 181.98 um, so the cells between a tap column and the core's edge
hang on a rail end that is fed from one side only. Both worst nodes lie
on such a rail end.

=============================== ============================= =============================
                                F9 (release 2.1)              W6 (release 2.2)
=============================== ============================= =============================
Worst node                      (191.94, 88.29) um, east end  (1.67, 68.85) um, west end
Cells at the node               tracker 3 flops               ``clkbuf_4_0__f_clk``
                                                              (BUFx12f), fill, edge cap
Nearest tap, distance           x = 181.98 um, 9.96 um        x = 9.18 um, 7.53 um
Voltage at the tap              0.693030 V                    0.693797 V
Drop along the rail end         5.14 mV                       8.60 mV
Current on the rail end         47.9 uA                       47.4 uA
Heaviest cells on it            two BUFx8 leaves, 17.7 and    ``clkbuf_4_0__f_clk``, 42.1 uA
                                17.0 uA, 2.2 and 6.2 um from  at the far end
                                the tap
Current in a 5 um square        27.5 uA                       74.7 uA
around W6's worst node
Current in a 10 um square       139.6 uA (34.7 clock tree)    175.9 uA (73.9 clock tree)
around W6's worst node
=============================== ============================= =============================

The rise comes from one clock buffer. The clock tree of W6 was built
with the register files' gates kept off it, and came out with four
levels of branch buffers (``clkbuf_4_*``) with 398 of its 447 buffers
BUFx12f, where F9's tree had five (``clkbuf_5_*``) and 592 buffers, 242
of them BUFx8 and 200 BUFx12f. The tree builder placed the
level-4 buffer ``clkbuf_4_0__f_clk`` at the west end of the rail
between rows 138 and 139, 0.6 um from the core's edge and 7.5 um west of
the first tap column. It draws 42.1 uA, and all
of it runs along the 18 nm M1 and M2 rails from the tap to the edge,
which drops 8.6 mV on top of the 6.2 mV at the tap. On F9 the rail end
with the worst node carried as much current, but it was drawn by two
smaller leaf buffers nearer the tap, and gave 5.1 mV. The register-file
gates have no part in it. The 32 ICGx5 draw 244 uA in all against
712 uA for the 16 macro clock buffers of F9, none lies within 10 um of
the worst node, and the lowest node at one of them is 0.695671 V.

The drop keeps most of its margin to the 5% limit. It can be brought
back by keeping clock tree buffers between the outermost tap columns
(a placement blockage 8 um wide at each side of the core during the
clock tree stage), or by adding a tap column near each side of the core.
Neither has been tried (runs/power/drop_w6_f9.txt).
