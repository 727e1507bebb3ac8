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
final netlist (37.34% against 40.9% on the pool files). The difference
was not traced. The estimates below use the gate-level figures, which
are the ones that sign-off reads (runs/power/activity_rtl.txt).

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
