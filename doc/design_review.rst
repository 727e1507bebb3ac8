Design review
=============

The plan of iarb was reviewed before design work by reviewers who had no
part in it, each working concrete cases through it. Every finding below
was checked against the plan, and the plan was changed. A second review
of the plan later gave four more cases (SR-1 to SR-4), which were fixed in
the same way. Rows LR-1 to LR-5 are findings on the first routed layout
against its bus plan, each with the run that covers it. Rows SC-1 to
SC-5 come from a review of the spare-cell plan and the ECO stage before
they were built, by a reviewer with no part in them, and rows RF-1 to
RF-4 from reading release 1.0. Rows RF-5 and RF-6 come from reading
release 1.1, and rows QE-1 to QE-5 from a review of the release 1.2
change and its mapping onto the spares, by a reviewer with no part in
them, before the ECO was signed off. Rows CR-1 to CR-5 come from a
review of the compact plan of release 2.0 beside the requirements and
the bus plan of R11, by a reviewer with no part in it, who worked its
cases on the first routed compact layout (run C1). Rows SG-1 to SG-5 come
from a review of the speed grade plan of release 2.1 beside the
requirements and the bus plan of release 2.0, by a reviewer with no part
in it, who worked its cases on C6 at 1,000 ps and on layouts F1 to F6.
Rows PR-1 to PR-3 come from a review of the power recovery plan of
release 2.2 and its RTL change beside the requirements, by a reviewer
with no part in them, who worked its cases on layout F9 and on the first
2.2 layout (W1). Rows BC-1 to BC-4 come from a review of the bus closure
plan of release 2.3 beside the requirements and the bus plan, by a
reviewer with no part in it, who worked its cases on the trial placement
and global route of the plan (layout B1). Rows MR-1 to MR-4 come from a
review of the macro row plan of release 2.4 beside the requirements, the
specification and the bus plan, by a reviewer with no part in it, before
the turned row had a layout. Each names the run that will show it on the
first routed layout of the turned row. Each testbench run is named by
its plusarg.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With the link stalling, the pool must read the next write's line
       in the cycle the link takes the previous data flit, so the read
       depends on flit_ready from the far pins. With registered control an
       all-write stream leaves empty cycles and the flit rate falls below
       100%.
     - high
     - A data buffer at the packer, refilled from its registered
       occupancy and never from flit_ready (three entries, see SR-3).
     - bench ``+test=flit_rate`` and ``+test=workload``: all-write traffic with flit_ready low one cycle in two,
       and the workload's flit rate
   * - DR-02
     - A write then a read of one line on one channel. The port register
       holds beat 1's ignored header field when the write enters its
       tracker, so the write gets a wrong hash, the read passes it, and
       the write's header on the link is wrong.
     - high
     - The header field of a port register loads only on a transfer that
       carries a header. The write's header and its pool line stay in the
       channel until beat 1 enters.
     - bench ``+test=ordering``: same-line write then read, with a random beat 1 header
       field
   * - DR-03
     - Req credits at 0 and 32 TC0 reads from each channel. The trackers
       take 128, but queue 0 holds 67, and the 68th request has no slot.
       The pool can fill likewise while trackers have room.
     - medium
     - A queue entry or pool line is taken only where one is free, and the
       channel otherwise holds its transfer and drops ready. The in-flight
       bound is the smallest of the three limits.
     - bench ``+test=fill``: credits withheld until every queue and the pool are
       full
   * - DR-04
     - STARVE_BOUND = 1 with all four heads eligible. The two read queues
       take turns as "starved, lowest first" for ever and no write is
       granted. A bound of 2 starves queue 3.
     - high
     - Among starved heads the one passed over longest wins, the lower
       queue on a tie, so no head waits more than B + 3 grants.
     - bench ``+test=starve``: bounds 0, 1, 2 and 255, asserting the wait bound
   * - DR-05
     - The link returns credits in the first cycles after rst_n rises,
       while the synchronizer still holds the core in reset. They are
       lost, the counters stay at 0 and nothing is ever sent.
     - high
     - A new output crd_ready, 1 from the first edge at which the core
       counts credits. Returns while it is 0 are dropped.
     - bench ``+test=credits``: credits returned in the first cycle crd_ready is 1, and
       returns while it is 0
   * - DR-06
     - A core reset between a write's two beats leaves the bridge offering
       beat 1, which the block takes as a new header. A reset after the
       link took a header flit loses its data flit.
     - high
     - rst_n resets the root port's whole core domain. The bridge's
       request side and the link's flit and credit side are reset with
       the block, and transfers in flight are dropped on both sides.
     - bench ``+test=core_reset``: core reset in mid-traffic, between beats and between a
       header flit and its data flits
   * - DR-07
     - The ring writes STARVE_BOUND twice, so the toggle ends where it
       began. A core reset sets the core's copy to 16, and after release
       no transfer is seen, so the core runs with 16 while the ring reads
       another value.
     - high
     - The core reset, synchronized into ring_clk on a path of its own,
       drives STATUS bit 0 and resets the ring side of both crossings, and
       on its release the ring sends the configuration again.
     - bench ``+test=starve`` and ``+test=ring``: STARVE_BOUND written an even and an odd number of times
       before a core reset, then the bound checked by its effect
   * - DR-08
     - A node's ring reset ends between the two bytes of a frame. It takes
       the data byte as a command, and it and every node after it pair
       bytes wrongly from then on.
     - high
     - Frames are two bytes on consecutive cycles with an idle cycle
       between frames. A node that leaves reset, or sees a frame of other
       than two bytes, takes and forwards nothing until the next idle
       cycle.
     - bench ``+test=ring``: ring reset released in mid-frame, and frames of one and
       of three bytes
   * - DR-09
     - With 12-bit cycle stamps and the link stalled for 3,000 cycles,
       heads stamped 20 and 2,100 compare the wrong way.
     - medium
     - The stamp advances only in cycles with an enqueue (completed by the
       hold-off of SR-1).
     - bench ``+test=age``: link stalled for over 4,096 cycles, then the grant order
       checked
   * - DR-10
     - rst_n falls just after an edge. reqN_ready is a flop with a
       synchronous reset and stays 1 until the next edge, so a transfer
       completes in reset. A flit register behind a closed clock gate
       keeps flit_valid at 1 through the reset.
     - high
     - Each handshake output is gated at its port by the asynchronously
       asserting synchronizer output, and the synchronized reset is ORed
       into every clock-gate enable.
     - bench assertion in every run that no handshake completes while
       either reset is asserted, and ``+test=core_reset`` with a reset
       during a flit_ready stall
   * - DR-11
     - With two head-buffer entries refilled from registered occupancy,
       one queue issues only every other cycle, so a one-class workload
       sends half a flit per cycle.
     - medium
     - The head buffer has three entries.
     - bench ``+test=flit_rate``: one class only, measuring the flit rate
   * - DR-12
     - Cells counted at synthesis miss the pin buffers, repeaters and
       clock buffers, so a TRACKER_DEPTH set from the synthesis count
       overshoots 50,000 placed cells by 4,000 or more.
     - medium
     - TRACKER_DEPTH is set from the placed cell count of a trial
       placement, and the outline is frozen from the placed area.
     - the sizing runs P2 to P4 (runs/sizing.rst): depth 31 placed 50,400 cells
   * - SR-1
     - The stamp counts enqueue cycles, so the in-flight bound does not
       bound stamp distances. A write waits at its queue head without an
       RwD credit while reads enter and leave on Req credits. After about
       2,050 enqueues the reads look older than the write, which then loses
       to every read once its credit returns, with B = 0 for about 2,000 more
       enqueues.
     - high
     - Enqueues are held while the counter is 2,040 or more ahead of the
       oldest queue head, which keeps every compared pair within 2,047.
     - bench ``+test=age``: long RwD credit stall under read traffic with B = 0,
       checking that the write is the next grant once a credit returns
   * - SR-2
     - The enqueue had no rule for channels that compete for one queue.
       With fixed priority and all channels offering reads to queue 0,
       channel 0 wins in every cycle and the others never send, which the
       starvation bound cannot see.
     - high
     - One rotating priority pointer over the channels serves every
       resource, so a channel with room waits for at most three transfers
       of other channels.
     - bench ``+test=fairness``: continuous traffic from all four channels to one queue,
       checking that every channel is served within the bound
   * - SR-3
     - A slot of a two-entry data buffer is read, filled and emptied over
       three edges, so two slots give two data flits in three cycles, and
       a write-only stream misses one flit per cycle.
     - high
     - The data buffer has three entries, and one more for each station
       added to the pool read loop.
     - bench ``+test=flit_rate``: write-only traffic, and again after a link stall,
       measuring one flit per cycle
   * - SR-4
     - The 32-bit flit count is read one byte per frame while flits keep
       being sent, so bytes from different counts are put together and
       software reads values the count never had.
     - medium
     - A read of FLIT_COUNT0 copies the upper three bytes into a holding
       register, which the reads of FLIT_COUNT1 to 3 return. The read
       order is specified.
     - bench ``+test=ring``: the count read byte 0 first while traffic carries
       across a byte boundary
   * - MS-1
     - Six mutants of the RTL passed every bench run: the configuration
       re-send flag inverted, the first stage of the ring reset
       synchronizer stuck at 1, the hold-off terms of the read queues
       stuck at 0, the core reset of queue 1's passed-over counter lost,
       and the write bit of one tracker entry never stored, in two
       trackers. Each changes the pins, but no run looked where.
     - medium
     - The specification settles when a written STARVE_BOUND reaches the
       arbiter, that a frame up to the third ring_clk edge after a ring
       reset is dropped, and that a core reset clears the passed-over
       counters. The bench checks each, and the hold-off and the read
       entries of every queue and tracker.
     - bench ``+test=starve`` (bound write timing, counters cleared by a
       core reset), ``+test=ring`` (the ring model drops early frames),
       ``+test=age`` (hold-off on each queue), ``+test=ordering`` (every
       read entry passed by a read of its line), and ``make bench-mutants``
       on mutated copies
   * - MS-2
     - In the draw with seed 2, the release mask bit of entry 4 stuck at
       0 in the ready term of row 25 of channel 0's tracker, so entry 25
       turns ready while entry 4, which it waits on, is still held. A
       read in entry 25 could pass the write in entry 4 of its line, but
       no run held that pair at a queue head.
     - medium
     - Every entry of every tracker waits on every other entry once. In
       90 rounds per channel a read of a held write's line heads its
       queue while the write waits for its credit, with placeholder
       reads where the read must sit below its write.
     - bench ``+test=fill`` (tracker pairs)
   * - MS-3
     - In the draw with seed 2, the release bit of entry 0 inverted in
       the row update of entry 5 of channel 0's tracker, so row 5
       forgets entry 0 a cycle after it is written. A read in entry 5
       could pass the write in entry 0 of its line.
     - medium
     - As MS-2.
     - bench ``+test=fill`` (tracker pairs)
   * - MS-4
     - In the draw with seed 2, the fence bit of entry 28 in channel 2's
       tracker reloaded in every cycle, so it follows the fence bit of
       whatever header the port register holds. A fence in entry 28 is
       forgotten once a plain request passes the port register, and the
       next read can pass it.
     - medium
     - A fenced write waits for its credit in each entry of every
       tracker in turn, with a write and then a read of other lines
       behind it, the read at the head of its queue. The read must wait
       for the fence.
     - bench ``+test=fill`` (fence entries)
   * - MS-5
     - In the draw with seed 2, the write condition of the fence bit of
       entry 14 in channel 0's tracker inverted, so the bit is loaded in
       every cycle except the one that writes the entry. The failing
       case is that of MS-4 in entry 14.
     - medium
     - As MS-4.
     - bench ``+test=fill`` (fence entries)
   * - MS-6
     - In the draw with seed 2, the clock of slot 0 of queue 3's head
       buffer inverted at its clock gate, so the slot is loaded at the
       falling edge, half a cycle early. This changes no output. The
       slot being loaded is never the valid head, and its enable and
       data stand still through the cycle. Only a core reset that
       asserts while the clock is high opens the gate early, and then
       every register that reads the head is reset or is the grant
       register, whose contents are not used before the next grant
       replaces them.
     - low
     - No test can catch it. The formal proof ``head_slot_load`` in
       tb/proofs.py shows that no head-buffer slot of a class queue is
       loaded while it is the valid head.
     - ``make bench-mutants`` (the proof, and the mutated copy passes
       every run)
   * - MS-7
     - In the draw with seed 2, the condition that loads the beat of a
       transfer leaving channel 0's skid register stuck at 1, so a read
       loads a stale beat into the port register. This changes no
       output, since the pool writes a channel's beat only while its
       port register holds a beat of a write, and the register files
       ignore write data while they are not written.
     - low
     - No test can catch it. The formal proof ``port_data_load`` shows
       that both versions hold the same beat whenever it holds a
       write's, and that the enqueue hands the pool a beat only then.
     - ``make bench-mutants``
   * - MS-8
     - In the draw with seed 3, the 2,039 term of queue 3's age hold-off
       stuck at 0. With heads held in queues 2 and 3, two writes entered
       after the older head left, where the rule lets in exactly one,
       and the age run allowed two.
     - low
     - The age run's hold-off pairs require exactly one enqueue cycle
       after the older head leaves, for the read and the write queues.
     - bench ``+test=age``
   * - MS-9
     - In the draw with seed 3, the clock of slot 2 of queue 0's head
       buffer inverted at its clock gate. This is MS-6 in another slot
       and queue, and changes no output for the same reasons.
     - low
     - As MS-6.
     - ``make bench-mutants``
   * - MS-10
     - In the draw with seed 3, bit 3 of the free list's compare for
       line 33 stuck at 0, so line 33 is also marked as taken when line
       41 is written. If line 33 is freed while line 41 is the free
       list's choice, the next write takes line 41, line 33 is lost and
       the pool holds 127 lines.
     - medium
     - The specification settles that the chosen line is kept until a
       beat 0 takes it and that no line is lost. For every line from 1
       to 127, writes take the lines below it and leave, one more write
       takes it, and the pool fill is repeated at the end and must hold
       128 lines. This caught all 448 faults of its kind that were
       tried.
     - bench ``+test=fill`` (line ladder)
   * - MS-11
     - In the draw with seed 3, bit 18 of the release mask stuck at 1 in
       the ready term of row 6 of channel 3's tracker, so entry 6 sees
       the release of entry 18 a cycle late. Only the timing changes,
       and every order check passed.
     - low
     - The specification settles that an entry whose last dependency is
       granted is granted exactly two cycles later when it heads its
       queue. The tracker pairs of MS-2 require each read's header two
       cycles after its write's.
     - bench ``+test=fill`` (tracker pairs)
   * - MS-12
     - In the draw with seed 3, the status toggle flips in every core
       cycle (its hold term inverted), so the ring copy loads counts
       without the acknowledge. FLIT_COUNT then read counts a few core
       cycles old, which the handshake cannot deliver, and across the
       clocks a multi-bit count could be taken while it changes.
     - medium
     - The specification settles that a read of FLIT_COUNT0 returns a
       count at least two ring_clk cycles old. The ring run checks each
       count it reads under traffic against that bound.
     - bench ``+test=ring``
   * - MS-13
     - In the draw with seed 3, the fence bit of entry 16 stuck at 0 in
       the conflict term of channel 3's tracker, so a new request
       overlooks a fence there and can pass it.
     - medium
     - As MS-4.
     - bench ``+test=fill`` (fence entries)
   * - MS-14
     - In the draw with seed 3, the reset term of the clock gate of slot
       2 of the packer's data buffer stuck at 0, so the slot is not
       clocked in a core reset. This changes no output. The slot has no
       reset value, and after a reset it is read only after a pool read
       has filled it.
     - low
     - No test can catch it. The formal proof ``data_slot_reset`` shows
       that flit_data and the released line agree with and without the
       fault.
     - ``make bench-mutants``
   * - LR-1
     - The layout routed every bus on M2 to M7 against the plan's layers.
       The core grid put a VDD and a VSS strap on M5, M6 and M7 every
       5.4 um, taking 7%, 14% and 24% of their tracks where the plan had
       counted 3 to 6%, and the flow gave every signal net one range.
     - medium
     - The core straps are spaced from the drop margin (10.8, 10.8 and
       21.6 um), the register files keep their dense grids, and each bus
       is routed on the range of the plan's table. M6 alone cannot carry
       the long buses' east-west runs by the track count, so they take
       M4 to M7. The plan states the match rule for pin access.
     - bus plan check on run R8 (``make check_bus_plan_routed``), the
       layer trials in runs/layers.rst, sign-off run S6 (ir)
   * - LR-2
     - The plan's 1,298 BUFx4 repeaters were neither built nor measured:
       repair placed INVx1 cells of up to 160 ps, and the check counted
       every buffer and inverter on any path of a bus.
     - medium
     - A repeater stage places BUFx4 every 150 um or less on each own net
       of a bus, found by query, and keeps repair off them. The plan's
       count comes from the placed lengths (5 and 35), and the check
       counts only BUFx4 on the bus's own nets, within 3 cells.
     - bus plan check on run R8, placed and routed
   * - LR-3
     - Placement left the channel registers up to 151 um from their pins
       and the flit register up to 139 um.
     - medium
     - The port, skid and flit registers are fixed in boxes under their
       pins, 36 um deep at 25% density, before global placement, and the
       beat selects are fenced over their pool pairs. The check holds
       each register to its box.
     - bus plan check on run R8, stations
   * - LR-4
     - The plan's delays were two to eight times under the measured ones
       (header enqueue 174 ps planned, 554 ps routed).
     - low
     - The routed figure stands beside each estimate in the plan, with
       the cause: buffer trees of the fan-out, inverters behind the scan
       flops and the inputs' hold cells, which the estimate of a
       point-to-point wire leaves out. Figures that rest on the
       register-file abstracts are marked as estimates.
     - bus plan, Estimate and routed figure (run R8)
   * - LR-5
     - The README picture showed every routing layer, so the floorplan
       could not be seen.
     - low
     - The picture shows placed cells in one grey, the macros outlined
       and labelled, and long wires on M4 to M7 in four colours, with the
       bus plan check's excerpt beside it.
     - runs/layout.png and runs/bus_plan_check.txt from run R8
   * - SC-1
     - The plan tied the spare flops' clock pins low. The timer then
       lists each as an unclocked register, and sign-off's constraint
       check accepts no unclocked pin, so the base layout fails timing in
       both modes.
     - high
     - The spare flops are on clk from the spare stage on, so the clock
       tree takes them as sinks. D, SE and SI stay tied low.
     - the flow's constraint check at every placed stage, sign-off
       (constrained) on run R10
   * - SC-2
     - The spares, tie cells and tie nets carry dont_touch in the
       database, and the router's tool refuses to connect or disconnect
       a pin of a dont_touch instance or net, so no change list could be
       applied.
     - high
     - The ECO stage lifts dont_touch from exactly the spares that the
       change list takes and their tie nets, sets it again after the
       edits, and stops if a spare that was not taken lost it.
     - the ECO trial (runs/eco_trial.rst)
   * - SC-3
     - ``take`` opened every pin of a spare. A spare flop taken for a
       status bit with only CLK, D and QN connected would have SE and SI
       floating, so it would hold an unknown value, and a three-input
       term on an AOI22 would leave a floating gate.
     - high
     - ``take`` frees nothing. Each input stays tied until a
       ``connect`` moves it, and the stage stops if any input pin of any
       instance is left without a net.
     - the ECO trial
   * - SC-4
     - The ECO had no sign-off configuration, and the base-layer check
       would have compared instances as sign-off's frozen check does.
     - high
     - The trial has its own configuration with the block's limits and
       a [frozen] table whose start is the released layout. The own
       check compares only the GDS layers below M1, which sign-off does
       not.
     - signoff/iarb_eco_trial.toml, the ECO trial
   * - SC-5
     - The ECO read whatever layout the current checkout rebuilds, which
       after any flow edit is not the layout that was released.
     - high
     - The ECO stage stops unless the base's DEF, database and SPEF
       match the checksums recorded for the release
       (``eco/base.sha256``). The GDS is left out because its merge
       writes a new date into it on every run.
     - ``make eco``
   * - RF-1
     - The README and the bus plan gave the worst bus segment as 550 ps
       (46.8%), the integration notes as 42.7%.
     - low
     - Every document gives the figure of one run, the bus plan check
       on the released layout.
     - bus plan check on run R11
   * - RF-2
     - The integration notes said that flat timing of a chip reads hold
       inside the block 4 to 6 ps worse than the block's own timing. No
       run of the project measured it.
     - low
     - The sentence is taken out. The notes give the measured hold
       margin alone.
     - doc/integration.rst, Hold margin
   * - RF-3
     - The worst setup path of R8 passed through two hold buffers (about
       75 ps) on the launch flop's QN branch that also fed a register
       file's write address, which needed the hold.
     - medium
     - Hold repair first keeps its cells off paths with under 150 ps of
       setup slack, then mends the rest, and setup repair aims at 60 ps.
       No hold cell remains on the 100 worst setup paths.
     - runs/hold_placement.rst, runs R9 and R10
   * - RF-4
     - The register files' 131.9 mW is their abstracts' own Liberty
       power plus the 56 mW that the specification gives them, and could
       be read as the specification's figure.
     - low
     - The integration notes and the bus plan give the split, and say
       that the drop is pessimistic by the abstracts' share.
     - sign-off power figures, the flow's drop with the specified power
       alone
   * - RF-5
     - The timing model read 5.1 ps below the routed block on the req2
       inputs' setup at the slow corner in run S9, and its bound below
       the block was raised to 11.8 ps after the failure, with no cause.
     - medium
     - The model writer's timer counts two inputs of one gate on one net
       as switching together (an AO221 with A1 and B1 on one net ahead
       of the req2 skid register's clock gate, 4.8 ps) and sign-off's
       timer does not. A hook has the writer time them one by one, every
       port group of R11 then lies within 0.8 ps, and the bound is 2 ps
       both ways again.
     - make check_timing_model on the 1.1 and 1.2 views
   * - RF-6
     - The ECO trial was judged by four sign-off groups only, so an ECO
       could be released with a check that it breaks never run.
     - medium
     - An ECO release is judged by the whole run of its own
       configuration (signoff/iarb_quiesce.toml), with the project's own
       checks on the ECO layout, from make signoff.
     - runs S11 and S12
   * - QE-1
     - The ECO's held QUIESCE and IDLE bits are spare flops, named
       spare_i21_flop_0 and spare_i29_flop_0 in the layout, so the
       qualified crossing entries that name u_sync.cfg_hold and
       u_sync.status_hold do not cover them and the crossing check of
       the ECO layout fails.
     - high
     - The ECO's configuration names both flops by their output nets in
       the two qualified entries.
     - sign-off crossings on the ECO layout (first preview run, then S11)
   * - QE-2
     - The five new flops keep SE and SI tied low, so in shift mode
       their next-state paths stay live while every other register
       shifts, and the new crossings appear in shift mode.
     - low
     - Kept. Sign-off searches crossings in the functional mode only,
       where they pass, and the shift mode has no functional
       requirement on these registers. They are listed as off the
       chains in the interface and in the ECO's mapping.
     - sign-off crossings on the ECO layout
   * - QE-3
     - make signoff ran only the 1.1 configuration and the own checks on
       build/flow, so release 1.2 could be called signed off without its
       own level, and the four-state reset check read only ID, so an
       unknown bit in CTRL, STATUS bit 3 or REVISION would pass.
     - medium
     - make signoff runs both configurations and the own checks on both
       layouts. The four-state check reads ID, STATUS, CTRL and REVISION
       and fails on an unknown bit.
     - runs S11 and S12, make reset_x on the RTL and both netlists
   * - QE-4
     - With CTRL at 1, a core reset clears the core's copy of QUIESCE, so
       after rst_n rises the channels take transfers until the
       configuration's resend arrives (13 cycles and 32 transfers in the
       reviewer's run). A power manager that resets a quiesced port
       before a low-power state sees requests accepted after the reset.
     - medium
     - Kept, and stated in the interface's Core reset section. The reset
       release of reqN_ready keeps its timing, and the core never waits
       for the ring clock or the ring reset to open its channels, which
       a synchronizer of CTRL loaded during the reset would need. A core
       reset also resets the bridge's request side, so the transfers
       taken afterwards are new traffic.
     - test=quiesce (core reset during quiesce, transfers counted until
       CTRL arrives)
   * - QE-5
     - One status snapshot could carry IDLE at 1 with the last flit not
       yet in the flit count, since the count is taken a cycle after the
       send.
     - low
     - IDLE also waits for the send register, so a count read after
       IDLE includes the last flit.
     - equivalence of the ECO netlist with the changed RTL; no bench
       check reads the flit count after IDLE
   * - CR-1
     - The plan allows no unbuffered run over a macro longer than 40 um,
       but on C1 404 nets ran further over the register files, 281 of
       them pool read-out bits. Net ``_013633_`` left ``u_pool.g_ram[4]``
       rdata_out[43] on M6 at y 11.3 um, crossed seven pool macros and
       ``u_q0.u_ram0`` and rose on M5 over ``u_q0.u_ram1``, 97 um over
       macros, because M6 over the macro row was nearly empty. No check
       measured it.
     - high
     - Not fixed. ``make check_macro_runs`` now measures the longest run
       of each net over the macro row and fails beyond 40 um, with a
       failing case. It finds 798 such nets on the released layout C6,
       up to 126 um, and 196 on R11, up to 98 um. M6 blocked over the
       macros overflowed the global route at the pair ends (G6 to G16),
       and read buffers fenced over the pairs cut the runs to 139 but
       left 177 to 276 bus nets off their layers (C4, C5). The item
       stands open in tb/pending with these figures.
     - ``make check_macro_runs`` (fails on C6), ``check_macro_runs_bad``,
       runs/compact.rst
   * - CR-2
     - The plan put each tracker under its channel, but on C1 ``u_trk0``
       stood at x 153 to 189 um, under the flit pins, and ``u_trk2``
       under channel 0. Between the select fences (to y 52.7 um) and the
       station boxes (from y 74.5 um) a channel had 718 um2, less than
       one tracker's 533 um2 of registers at the placer's density.
     - medium
     - No fix. The trackers are left where the timing-driven placement
       puts them, and the plan now says so. Every tracker path meets
       timing at both corners, the tracker bus keeps 39.3% of the period
       on C6, and a tracker held under its pins would add its 1,463
       registers to the north strip, whose 10 um windows already reach
       0.89 of their area in cells.
     - sign-off slack; ``make check_bus_plan_routed`` (tracker ready and
       grant)
   * - CR-3
     - The east queue macro ``u_q3.u_ram1`` (x 184.2 to 192.6 um) has no
       VDD M9 strap over it, the last one ending at x 182.8 um, and it
       gave the worst drop on C1, 15.4 mV (2.21%) against 9.7 mV at the
       next macro. The flow's own report read 3.97% and 3.20%, at the
       slow corner's 0.63 V with default activity.
     - medium
     - No change to the released grid, which keeps 0.8% of the limit on
       each rail at sign-off. Sign-off judges the limit at the typical
       corner (0.7 V) with the workload's activity, and the flow's report
       stays a pessimistic bound. M8 and M9 straps every 5.4 um, which
       put both rails over every macro, were built in C4 and C5 and left
       with them.
     - sign-off ir on the released layout
   * - CR-4
     - The compact plan raises the placement density to 0.68 and cuts the
       router's reserve, and states neither. The first pass of a global
       route overflowed by 21,902 tracks before its iterations cleared
       it, and detailed routing took 587 s against 61 s on R11.
     - medium
     - runs/compact.rst records each global route trial, the reserve
       chosen (a fifth on the vertical layers, a twentieth on the
       horizontal ones) and why, and the routing times.
     - runs G1 to G5 and C1 to C6 in runs/compact.rst
   * - CR-5
     - The compact layout failed five rules of the plan: the flit pins on
       M7 lay off the flit bus's layers, the pool read-out had 113
       repeaters against 35 planned, and 48 wires of three buses jogged
       on M2 and M3 up to 22 um from a pin. The plan's text still gave
       R11's counts and boxes.
     - medium
     - The flit bus takes M2 to M7 as the channel bus does, the repeater
       counts are those of the compact placement, the detailed route
       stage measures stray wires as the check does and routes them again
       for up to six rounds, and the plan's text and tables give the
       compact figures.
     - ``make check_bus_plan_routed`` and ``bus_estimate_compare`` on C6
       (pass)
   * - SG-1
     - The plan gave no figure for the band above queue pair 0, where
       the east-west buses pass. Layouts F1 and F6 stopped at the global
       route with one track over the adjusted capacity of M5 at (114.0,
       34.8) um, F6 with 190 repeaters of BUFx4 every 130 um on the pool
       read-out.
     - high
     - The repeaters are BUFx8 every 150 um, which holds the 100 ps
       transition and leaves the stage 118 on the pool read-out, and the
       speed grade plan gives the crossing and its runs. The global route
       stage still stops on any overflow.
     - global routes of F7, F8 and F9 (0 overflow), and F9 in S16,
       35.3% of the tracks in use
   * - SG-2
     - The plan put the port clock gates 60 ps ahead of the registers.
       On C6, F3 and F5 they were clocked 113 to 131 ps ahead, which left
       a request valid input about 212 ps to its gate's enable after the
       uncertainty and the gate's setup. On F5 this path set the worst
       routed slack (+59.4 ps) with every cell but the gate already SLVT.
     - high
     - The request valid inputs and flit_ready take a plain BUFx2 in
       place of the HB4xp67 input delay cell, and hold repair adds delay
       only where a path needs it. The plan gives the lead.
     - S16: setup +77.0 ps at SS on ``req2_valid`` to its gate's enable,
       against +63.4 ps on F5 with the delay cell
   * - SG-3
     - The threshold voltage step changed flops, whose faster
       clock-to-output speeds every hold path from them, and the routed
       repair kept only 5 ps of hold. On F5 sign-off read +6.7 ps at the
       fast corner on the scan link from the SLVT flop
       ``u_trk0.waits_on[11][14]``, and nine of its twelve worst hold
       paths started at flops that the step had changed.
     - medium
     - Flops and latches keep their flavor in the step, and the routed
       repair keeps 10 ps of hold.
     - F9's stage reports (the step changed no flop, and its 26 SLVT
       flops are synthesis's own); S16: hold +9.4 ps at FF on a scan
       link between tracker flops
   * - SG-4
     - The plan put M8 and M9 straps every 5.4 um, which moves the M9
       supply pins on which the chip's grid lands, and its 2.6% drop was
       C6's figure scaled by the clock, not a measurement. On F2 the
       denser grid took 1.2% of the M7 tracks and left 146 bus nets off
       their planned layers after six reroute rounds.
     - medium
     - Release 2.0's straps stay, with a strap of the missing rail over
       three files (CR-3), and ``make check_abstract_release`` holds every
       supply pin shape of 2.0. The plan gives the flow's measured drop.
     - S16: drop 1.73% on VDD and 1.48% on VSS; ``make
       check_abstract_release`` in S16
   * - SG-5
     - The plan named the ECO stage for the last violations, but that
       stage is metal-only, works on the released base of eco/base.sha256
       and cannot resize a cell or change its flavor, so it could not
       have helped the worst path of F5.
     - medium
     - The detailed route stage's repair on extracted wires is the last
       timing step, with its margins stated in the plan. The ECO stage
       stays for functional changes on a released layout.
     - F9's detailed route stage (0 violations, setup +75.3 ps and hold
       +10.3 ps on its extraction) and S16's slack check, with no ECO
   * - PR-1
     - The plan judged the layout at placement and global route only and
       named no bus check. W1 had 0 overflow at the global route, but its
       detailed route left 374 bus nets off their planned layers (F9: 0),
       354 of them above queue pair 0 (x 100 to 130 um, y 30 to 60 um),
       the header enqueue reached 665 ps against 600 ps, and nine pins
       broke the 320 ps slew limit. That band held 1,599 cells at 52%
       against 1,245 at 41.5% on F9.
     - high
     - The band above queue pair 0, where the east-west buses cross the
       macro row, is held to 40% cell density during global placement
       (flow/6_global_place.tcl). The plan names the bus plan checks on
       the placed and routed design among its runs.
     - COVER-PR1
   * - PR-2
     - The register-file gates were the RTL's ICGx2, which drive a
       25 fF macro clock pin in 93 to 97 ps at the slow corner against
       53 to 59 ps for release 2.1's BUFx12f. W1 clocked the files 21 to
       59 ps after the latest register at the slow corner, the clock tree
       stage's hold repair started from -30.9 ps (-3,750 ps in total,
       F9 -758 ps), and no check looked at the macro clock pins.
     - high
     - The clock tree stage swaps each register-file gate for ICGx5. The
       clock check bounds both clock pins of every file to the registers'
       window of the mean and to 60 ps of slew, and fails on W1 (80.7 ps
       from the mean, 81 ps of slew) and on a layout with one file's read
       clock six buffers late.
     - COVER-PR2
   * - PR-3
     - Every macro still takes its enables, so a gate held open changes
       no output. A copy of the RTL with all 32 gate enables tied to 1
       passed all 12 testbench runs, and only sign-off's power would have
       shown it.
     - medium
     - The activity test fails a gated clock that pulses in a cycle whose
       enable and reset are low, as well as one that misses an enabled
       cycle, and runs in CI.
     - ``make activity`` on the released RTL and ``make activity_bad``
       (a read gate held shut and a write gate held open each fail on
       their own file), CI step activity
   * - BC-1
     - The repeater stage marked its cells don't-touch, which stops
       sizing and removal but not moves, and the clock tree stage's
       setup repair placed the design again. On B1, 2,477 of the 2,633
       planned cells moved more than 2 um and 800 more than 25 um (up to
       147.5 um), and the pieces whose farthest load lay over 90 um away
       went from 89 after the stage to 667 at global route.
     - critical
     - The stage fixes its cells (FIRM) once they are legalized, so no
       later step moves them.
     - B2: none of the 2,572 planned cells moved between the repeater
       stage and the global route (runs/bus_closure.rst); the routed bus
       plan check of the release
   * - BC-2
     - The fences for each queue's write selects, 8 um deep in one band
       over the four queue pairs, took all 492 header bits four times
       over. B1's detailed route started from 103,537 violations against
       W6's 19,310, 5,098 of the sampled markers lay at y 44 to 54 um,
       and the bus reroute rounds stalled at 375 to 433 nets off their
       layers.
     - high
     - The queues' write selects are not fenced. The chains' points stay
       out of the crossing above queue pair 0 up to 31 um above its
       macros and move north out of the pool select fences, at one of six
       heights, where B4 and B6 left most stray nets.
     - B8 and B12: 3 and 0 bus nets off their layers after the reroute
       rounds; the release's routed bus plan check
   * - BC-3
     - Global placement held all nine buses (12,845 nets) out of its
       repair, not only the chained ones, and the fences walled the band
       at y 45 to 53 um. On B1's placed design the tracker bus reached
       606 ps against 600 ps (W6: 439 ps), and the granted header and line
       to flit took repair buffers, so CI's placed bus plan step would
       fail.
     - high
     - Placement holds only the chained buses and the queue heads, and
       the queue fences are gone (BC-2). The buses without chains state
       what repair may give their long bits.
     - The placed bus plan check of B12 passes (tracker 464 ps); CI step
       busplan
   * - BC-4
     - The count rule counted the planned cells that long bits take but
       no mouth repeater, so 845 of B1's 2,633 cells fell under no count,
       and the 15% tolerances rested on release 2.2's estimate error. B1's
       beat slices sat exactly on their lower bound (469).
     - medium
     - The check holds every planned cell between a bus's own nets to
       the plan, and the estimate places the mouth repeaters as the stage
       does. The tolerances are the estimate's error on this release's
       trial placements with a step to spare, and the queue heads, whose
       head buffers the estimate cannot place, are held only loosely.
     - ``make bus_repeater_estimate`` and the placed and routed bus plan
       checks of B12 (398, 463 and 1,085 planned cells against 553, 551
       and 1,216 estimated)
   * - MR-1
     - The plan prices the clock pins' move to the macro's foot by the
       6 fF that the longer wire adds at the gate (3 to 8 ps). The clock
       tree stage sets each gate on its pin, and the legalizer moves it
       to the first rows above the halo, so the gate now drives its 25 fF
       pin through 28 um (queue file) to 34 um (pool file) of M5, about
       530 to 880 ohm at the plan's 19.0 to 25.8 ohm/um. By the method of
       section Delay estimate that wire takes 10 to 18 ps against 1 to
       2 ps on 2.3, and the ICGx5 takes 5 to 6 ps more for the load, so
       each pin comes 15 to 23 ps later at SS. On 2.3 the 32 pins lay
       18.9 to 41.7 ps after the registers' mean (run S24). The farthest,
       the read clock of ``u_q0.u_ram1``, moves to about 56 to 60 ps
       against the window of 50 ps. At the typical corner the gate's
       transition (about 40 ps) and 2.2 times the line's Elmore delay
       (33 to 55 ps), taken in squares as in that section, put the pool
       pins at 55 to 68 ps against the check's 60 ps. A stronger tree
       buffer above the gate leaves the wire's delay and slew as they
       are.
     - high
     - The macro stage leaves two rows at the foot of each channel for
       the pair's four clock gates (a halo of 1 um on the channel's
       sides, and a strap of each rail on M5 down the channel to feed
       them), and the clock tree stage stands each gate there, beside its
       pin. The climb then lies ahead of the gate, where it loads only the
       gate's 2.1 fF clock pin (2 to 4 ps), and the gate drives its pin
       over 1 to 2 um as on 2.3. The plan prices the pin wire with its
       resistance.
     - ``make check_clocks`` on the routed layout of the turned row, at
       the slow and the typical corner (window and slew of the 32 macro
       clock pins), and ``make check_gate_lead``

       On the routed layout T4 (turned, clock gates in the band) the 32 pins
       lay 34.2 to 54.8 ps after the registers' mean at SS, and the
       largest slew at the typical corner was 55.2 ps (runs/macro_row.rst).
       The foot rows were not built, and release 2.4 keeps the row upright.
   * - MR-2
     - The plan holds back 90% of M6 over the queue macros and says that
       nothing of the queue pairs needs it there. A queue pair's 128 read
       bits and 128 write bits (bus nets on M4 to M7) and its four clocks
       (M4 to M7) all cross the top edge of its channel on M5 or M7, 260
       nets. A channel of 5.0 to 5.4 um holds 104 to 112 M5 tracks and
       78 to 84 M7 tracks, 146 to 157 after the global route's reserve of
       a fifth, so 103 to 114 of these nets must leave the channel over
       the macros beside it. M6 is the only horizontal layer free there,
       and with the cut the two macros keep about 75 of their 750 M6
       tracks (437 a macro, less the macro grid's straps). Each queue
       pair then lacks 28 to 39 tracks, and the global route stage stops
       on any overflow. Turning the row does not change how many nets
       cross the top edge, and the same cut over the whole row overflowed
       at the pin escapes on 2.3 (bus plan, Runs over the macro row).
     - high
     - The cut over the macros goes, so each queue pair keeps M6 over its
       own macros for its escapes (about 710 tracks after the layer's
       reserve). A routing obstruction on M4 and on M6 covers each gap
       between two queue pairs and the gap between pool pair 3 and queue
       pair 0, from the row's foot to the macros' top edge, so that no
       wire runs along the row from one pair to the next. A header bit to
       queue pair 2 or 3 then crosses the gaps above the row and drops
       into its pair's channel.
     - the global route stage on the first turned row (no overflow in
       its congestion report and in ``9_global_route.png``), and ``make
       check_macro_runs`` on its route guides and on the routed layout
       (the header enqueue to queue pairs 2 and 3 under 40 um)

       T1 overflowed by 607 tracks, 589 of them on M6 over the queue macros
       at y 17 to 21 um. The cut was dropped (T2, no overflow). Closing the
       gaps between all pairs (T7) or between the queue pairs (T8) kept the
       header off the row on the guides, but the detailed route left 586 to
       610 bus nets off their layers, and release 2.4 keeps the row upright.
   * - MR-3
     - The plan leaves the clock pins that MR-1 moves out to the repeater
       ECO, which gives the tree buffer above a gate whose pin lies more
       than 45 ps from the mean a BUFx12f. The resize gains only the
       difference between two buffer sizes. It took ``u_q1.u_ram0``'s
       read clock from 56.4 ps to under 41.7 ps behind a BUFx4f with
       94 ps of slew, while a BUFx8 left ``u_q0.u_ram0``'s write clock
       52.1 ps out (run S21). It cannot reach the wire after the gate,
       and the stage passes over a gate whose buffer is BUFx12f already.
       The resize also speeds every register below that buffer, and the
       stage repairs no hold. On 2.3 the resize of ``clkbuf_5_24`` put a
       scan link's launching flop 30.7 ps ahead of its capture and left
       the hold slack at FF at +3.5 ps, under the routed margin of 10 ps.
       Turned, every pin that lay more than 22 to 30 ps out on 2.3 comes
       over 45 ps, so the stage resizes the buffers above those gates
       after routing, and the read clock of ``u_q0.u_ram1`` stays over
       50 ps.
     - high
     - The clock window is met before routing (MR-1), and the ECO keeps
       its rule for a stray pin. It stops, rather than resize, where a
       pin lies more than 15 ps beyond its bound (about what one resize
       recovered on 2.3), and it times hold at the fast corner after its
       resizes and stops where hold falls under the routed margin.
     - the repeater ECO's clock report (``12_repeater_eco_clocks.rpt``)
       and hold at the fast corner on its layout (sign-off slack), with
       ``make check_clocks`` on the routed layout

       The ECO now times hold at the fast corner after its edits and repairs
       every end under the margin. On T4's filled layout hold went from
       5.5 ps after the edits to 12.5 ps after 688 repair cells, and the
       release's figure is that of run S26.
   * - MR-4
     - The plan puts the hold lost at FF at up to about 10 ps, and only at
       the write pins. The pin wire of MR-1 keeps its delay at FF while
       the cells speed up, so by the same method the clocks come 12 to
       15 ps later on a queue file and 15 to 20 ps later on a pool file.
       The loss falls on all 1,264 data, address and enable inputs, since
       the read addresses and enables are checked against the late read
       clocks too. On C6 the worst functional hold path was the read
       address of ``u_q3.u_ram0`` (+13.4 ps, met with delay cells at its
       pins), which would start at about -2 to +1 ps. An input that lay
       within about 20 ps of the margin on 2.3 takes one more HB1xp67
       (19 ps at FF, 35 ps at SS). The cells for queue pair 0's 142 input
       nets stand in the crossing, beside the delay cells of queue 0's
       address counters and file inputs (layout W5), where a rise from
       41.5% to 52% cell density left 374 bus nets off their layers
       (PR-1).
     - medium
     - Taken with MR-1, which leaves 2 to 4 ps. The plan gives the loss
       at FF for the read and the write inputs of both files, and the
       crossing's density is judged again after the hold repair of the
       global route stage.
     - hold at the fast corner on the routed layout (sign-off slack) for
       the paths that end at register-file pins, and the cell density
       over queue pair 0 in ``9_global_route.png``

       The global route stage repaired hold with 301 cells on T4 (+9.7 ps)
       and 533 on T7 (+8.7 ps), against 962 on 2.3's flow rebuilt on the same
       machine (+10.1 ps).

The budget review also found the area, pin and track counts, port
budgets, the pool read path, the tracker row update and the six-cycle read
latency to hold. The `specification <spec.html>`_ derives each of these
again, and the `bus plan <bus_plan.html>`_ computes the wire shares that
the review could not check without wire resistance. The grid design gives
the static drop.
