Power recovery of the 1 GHz grade
=================================

Release 2.2 is the 1 GHz grade of iarb with the power of the 850 MHz
part. The processor carries eight blocks, and the package budgets each
port at 151.0 mW on the testbench's workload, which is what release 2.0
drew at 850 MHz (run S13). Release 2.1 drew 177.3 mW at 1 GHz. Release
2.2 keeps everything else of 2.1: the period and corners, the port
budgets, the outline, pins and macro row, the testbench, the read
latency and the flit rate.

Power is measured by sign-off on the final netlist with the extracted
parasitics, at the typical corner, with the activity of the locked
workload run (``+test=workload``) in functional mode. Each register file
adds the power that the limits state for it (3.53 mW for a 64x64 file,
4.71 mW for a 128x64 file) to what its Liberty view gives, so the
register files' figures are estimates on abstract models.

Where the power goes
--------------------

Run W0 is sign-off's power check alone on layout F9 (release 2.1), with
the limits of release 2.2. It gives 177.26 mW over a workload of
6,449.5 ns. ``scripts/power/breakdown.py`` splits the figure by kind,
unit and register-file pin (runs/power/breakdown_w0.txt).

============================ ======== =======
Part                         mW       Share
============================ ======== =======
register files, Liberty      88.93    50.2%
register files, locked part  65.92    37.2%
clock tree and gates         4.67     2.6%
sequential cells             11.47    6.5%
combinational cells          6.27     3.5%
leakage, included above      2.15     1.2%
============================ ======== =======

Of the 88.93 mW of the register files' Liberty part, 86.08 mW is their
clock pins. The view charges 1.345 pJ on each rising and each falling
edge of ``wclk`` and of ``rclk``, enabled or not, so a file whose two
clocks run every cycle costs 5.38 mW at 1 GHz. The data, address and
enable pins and the outputs add 0.05 mW a file, and leakage 0.13 mW.
Leakage of the standard cells is 0.09 mW at the typical corner, since
2.06 mW of the 2.15 mW is the register files' own.

The standard cells draw 22.4 mW. By unit, the tracker flops take
1.8 mW in each of the four trackers, the packer 1.7 mW, each ingress
unit 0.36 mW and the clock tree 4.6 mW, of which 0.50 mW is the 16
buffers that clock the register files. The synthesis flattens the logic,
so the 6.27 mW of combinational cells, port buffers, repeaters and
repair carry no unit name and stand as one line.

Activity
--------

The workload's activity in W0 gives each file's enables. Every line
written to the pool is read once and every queue entry is popped once,
so over the whole run the write and read enables of a file are high in
the same share of cycles.

================================ ============== ==============
Register files                   Write enable   Read enable
================================ ============== ==============
pool, 8 files of 128x64          40.9%          40.9%
queue 0, 2 files of 64x64        21.0%          21.0%
queue 1                          20.6%          20.6%
queue 2                          21.0%          21.0%
queue 3                          19.9%          19.9%
================================ ============== ==============

The register-file activity test (``make activity``) binds monitors into
every register file and the large flop groups while the testbench runs.
It fails a run when a file's gated write or read clock misses a cycle
whose enable is set at the edge, or pulses in a cycle whose enable is
low. On the RTL workload run (6,459 core clock cycles) the files are
enabled at fewer edges than the gate-level figures above, which give the
share of time that each enable pin is high over sign-off's run of the
final netlist (37.34% against 40.9% on the pool files). The two runs
apply different stimulus, as section Register-file activity, RTL against
the netlist below shows. The estimates below use the gate-level figures,
which are the ones that sign-off reads (runs/power/activity_rtl.txt).

=========================== =============== ============ ==============
Files or flops              Bits            Clock (2.1)  Load share
=========================== =============== ============ ==============
pool files, write and read  8 x 8,192       every cycle  37.34%
queue files                 8 x 4,096       every cycle  18.64 to 18.76%
tracker entries             124 x 14        every cycle  0.60%
tracker wait rows           124 x 31        every cycle  0.68% (changes)
queue head buffers          12 x 122        gated        6.55%
packer line buffers         3 x 519         gated        9.60%
packer open flit slots      4 x 97          gated        10.32%
packer output register      528             gated        73.34%
ingress port header, data   4 x 96, 4 x 256 gated        19.02%, 18.98%
ingress skid header, data   4 x 96, 4 x 256 gated        14.60%, 7.97%
=========================== =============== ============ ==============

Measures
--------

Each measure is weighed by its saving on the workload, estimated from
the figures above, and by its cost at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Measure
     - Estimate
     - Cost and decision
   * - Gate each register file's write and read clocks by its enables
     - -59.6 mW
     - 32 clock gates. Pool files save 2.69 mW x 2 x 59.1% each, queue
       files 2.69 mW x 2 x 79% to 80%. The 16 macro clock buffers
       (0.50 mW) give way to the gates, which draw about 0.15 mW.
       Taken.
   * - Clock gates on the tracker's wait matrix rows and entries
     - about -5 mW
     - The tracker flops draw 7.2 mW and load in under 1% of cycles, so
       most of that is likely their clock pins (not split by pin). It
       takes 124 gates whose enables come from the enqueue select, which
       arrives late in the tracker row update, the group that failed
       by 75 ps on release 2.0's layout at 1 GHz. Not needed for the
       goal, and it costs the tightest group. Not taken.
   * - Threshold voltage back to LVT or RVT
     - at most -0.09 mW
     - Standard-cell leakage is 0.09 mW at the typical corner, where
       power is measured. It was not measured at the slow corner, where
       leakage is several times higher but power is not judged. SLVT is
       6.4% of the cells. Not taken as a power measure.
   * - Clock tree: levels, buffer sizes, gates near their loads
     - under -1 mW
     - The tree is 4.67 mW in all. Not taken beyond the register
       files' gates.
   * - Repeaters and bus wires
     - under -0.2 mW
     - The 118 bus repeaters draw 0.18 mW. Not taken.

With the register files gated, the estimate is 177.26 - 59.6 - 0.50
+ 0.15 (the gates) = 117.3 mW, 33.7 mW under the goal.

Register-file clock gates
-------------------------

Each register-file wrapper gates its own two clocks with the kit's
clock gate, enabled by the file's write enable and read enable, with
``scan_en`` as test enable. As in every other gate of the design, the
synchronized reset is ORed into both enables, so the files are clocked
in reset cycles too, with their enables low. The macro writes only with ``wen_in``
high and reads only with ``ren_in`` high, and holds its contents and its
output otherwise, so a cycle without a clock edge behaves as a cycle
with the enable low. The read data stays on ``rdata_out`` until the next
enabled read in both cases, and the queues' head buffers and the packer
take it in the cycle after the read, as before. A read of an entry in the cycle it is written returns
the old word, as before, because both edges still come in the same
cycle.

The enables and where they come from:

================================ ================================= =============================
Gate                             Enable                            Source
================================ ================================= =============================
pool write, files 0 to 3         ``half0_write``                   enqueue select of the ports
pool write, files 4 to 7         ``half1_write``                   enqueue select of the ports
pool read, all 8 files           ``read`` (``pool_read``)          packer's pending count
queue write, 2 files a queue     ``write``                         enqueue of the class
queue read, 2 files a queue      ``read``                          the queue's registered count
================================ ================================= =============================

On F9 these enables reach the macro pins with 224 ps (pool write) to
493 ps (queue read) of setup slack at the slow corner. The gate takes
its clock where the macro clock buffer was, on the net that feeds the
nearest leaf buffer of the tree, beside the macro's clock pins, and it
must drive the 25 fF of a macro clock pin about as fast as that buffer
did. The RTL's ICGx2 takes about 76 ps there at the slow corner, and in
the first 2.2 layout it clocked the files about 30 ps after release
2.1's buffers, which cost hold buffers above the macro row (review
finding PR-2). The clock tree stage therefore swaps each register-file
gate for ICGx5 (62 to 68 ps with its wire, against 53 to 59 ps for the
buffer). An enable then loses the gate's delay and its setup time
against the macro pin. On the released layout W6 the 32 enables keep
214.4 ps of setup at the slow corner and 113.9 ps of hold at the fast
corner (period report on the parasitics of run S18,
runs/power/w6_groups.txt), since they are launched by registers that a
leaf buffer below the gate's feed clocks. The macros' own 50 ps of hold
on their inputs needs the gates to clock the files as release 2.1's
buffers did, which the clock check bounds.

Scan shift clocks every file through the gates' test enable, so the
shift mode sees the same clocks as release 2.1, and capture with
``scan_en`` low gates the files as in functional mode. After the first
reset edge every enable is low, since the port valid registers, the
queues' counts and the packer's pending count are reset.

Clock gate lead
---------------

A gate's enable must arrive a setup time before the gate's clock, and
the tree brings that clock ahead of the registers that it feeds. The
lead is paid from the enable's path, so it must stay within 150 ps (15%
of the period) for every gate. ``make check_gate_lead`` measures each
gate's lead at the slow corner as the mean late clock arrival of the
registers and macro clock pins behind it less the gate's own late
arrival. On F9 the port gates lead by 77.6 to 94.3 ps and the packer's
buffer and output gates by 111.9 to 116.1 ps (runs/power/gate_lead_f9.txt).
A path into a gate is captured at the gate's early arrival, 16 to 24 ps
before its late one, which is why the setup paths of release 2.1 show
the port gates 113 to 131 ps ahead of the reference register. Each
register-file gate leads only its own macro pin, by the gate's delay and
its short output wire.

Checks and runs
---------------

- The register-file activity test runs every testbench run in RTL and
  asserts that every gated clock pulses in each cycle that its enable
  or reset needs and in no other, so a gate that is held open fails it
  as one that is held shut does.
- The clock gate lead check, on the routed layout.
- The clock check with the macro clock pins against the registers'
  arrivals, and the bus plan on the placed and the routed design.
- The flow from synthesis to hand-off views at 1,000 ps, judged at
  placement and global route, then sign-off with the power goal.
- The testbench, gate-level simulation, mutants, coverage and
  equivalence as sign-off runs them, and every own check, on the
  recovered layout.

Result
------

Layout W6 draws 117.49 mW on the workload (run S19), against the plan's
estimate of 117.3 mW. The register files' clock pins take 26.75 mW of
their former 86.08 mW, with the pool files clocked in 41.2% of the cycles
and the queue files in 20.2% to 21.3% (runs/power/breakdown_s19.txt).
The release notes give the figures beside releases 2.1 and 2.0, and
runs/power_recovery.rst the layouts W1 to W6.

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

The drop keeps most of its margin to the 3% limit. It can be brought
back by keeping clock tree buffers between the outermost tap columns
(a placement blockage 8 um wide at each side of the core during the
clock tree stage), or by adding a tap column near each side of the core.
Neither has been tried (runs/power/drop_w6_f9.txt).

Release 2.3 (layout B12 with the repeater ECO, run S22) keeps W6's
outline, macro row, grid and tap columns; its placement differs by the
bus plan's planned repeaters, the keep-out over queue pair 0 and the
held bus nets. Its tree builder placed no branch
buffer on the west rail end, and its static VDD drop is 1.47%
(10.3 mV), VSS 1.49%. The worst VDD node moved back to the east end, at
(191.54, 100.71) um among tracker flops, as on F9: a 5 um square around
it draws 113.2 uA, all of it flops and none clock tree, and the square
around W6's worst node draws 41.2 uA instead of 74.7, of it 12.9 uA of
clock tree instead of 45.4 (runs/power/drop_w6_s22.txt, written by
scripts/power/drop_compare.py from the drop reports of runs S19 and
S22). Neither measure above was taken, so the west rail end can take a
heavy clock buffer again on a later tree.
