Specification of iarb
=====================

iarb is the CXL.mem ingress arbiter of one x8 root port. It takes M2S
requests from the home-agent bridge on four channels, orders them per
channel, queues them by class, and packs headers and write data into
512-bit flits for the link layer. The block is one flat level in ASAP7 at
1 GHz (1.000 ns), with about 50,000 standard cells and 16 SRAM macros.
Release 2.0 ran at 850 MHz (1.176 ns) in the same outline, and releases
1.0 to 1.2 at 850 MHz in a larger one.
The server processor carries eight of them, one for each x8 port.

What is seen at the ports and registers is specified in the
`interface <interface.html>`_, which also gives every rule on order, the
bounds on waiting, and the behaviour in reset. The long buses are planned
in the `bus plan <bus_plan.html>`_, and the ordering protocol is
model-checked as described in `protocol models <protocol_models.html>`_.

Function
--------

A request enters through a channel's port register. A read goes in the
next cycle to its channel's tracker and to its class queue. A write first
puts its beat 0 into a free line of the data pool, and with its beat 1
goes to the pool, its tracker and its class queue. The tracker records
which older requests of the channel the new one must wait for. The
arbiter picks one queue head per cycle, the oldest that waits for nothing
and has a credit, and the packer places its header in the next flit. A
header flit that carries write headers is followed by one data flit per
write, read from the pool. The ring sets the starvation bound and reads
the status and the flit count.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Unit
     - Instances
     - Function
   * - ingress
     - u_ing0 to u_ing3
     - port register and skid register, beat tracking, the held write
       header and its pool line, reqN_ready
   * - tracker
     - u_trk0 to u_trk3
     - TRACKER_DEPTH entries (hash, write, fence, valid) and the
       TRACKER_DEPTH x TRACKER_DEPTH conflict matrix of one channel
   * - enqueue
     - u_enq
     - rotating choice of a channel for each queue, each pool half and
       the line allocator, age stamp counter and hold-off
   * - class queue
     - u_q0 to u_q3
     - read TC0, read TC1, write TC0, write TC1, each two 64x64 macros
       and a three-entry head buffer
   * - data pool
     - u_pool
     - eight 128x64 macros, free list of 128 lines, write selects, line
       read
   * - arbiter
     - u_arb
     - oldest eligible head, starvation bound, Req and RwD credits
   * - packer
     - u_pack
     - open flit, line queue, three-entry data buffer, flit register,
       data flit order, flit count
   * - ring
     - u_ring
     - ring node and registers on ring_clk
   * - crossing
     - u_sync
     - configuration to the core, status to the ring, core reset into
       the ring domain
   * - resets
     - u_rst_core, u_rst_ring
     - reset synchronizers of the two domains

Ingress
~~~~~~~

The port register takes a transfer from the pins, or from the skid
register when it was held in the cycle before. reqN_ready is 1 while the
skid register is empty. The header field of the port register loads only
on a transfer that carries a header, so the beat 1 of a write keeps the
header of its beat 0 there, and the pool line allocated with beat 0 is
held beside it until beat 1 enqueues. The beat of a read is never stored.

Tracker
~~~~~~~

The tracker hashes the 46-bit line to 12 bits by XOR folding. Each entry
holds the hash, the write and fence bits and a valid bit. The traffic
class is not kept, because the conflict rule does not use it. When a
request enters, its row of the conflict matrix is written in the cycle
after the port register. Bit j of row i is set when entry j is valid, is
not being released in that cycle, and either the hashes match with one of
the two a write, or either is a fence. An entry is ready when its row is
zero. The new entry's hash fans out to all TRACKER_DEPTH comparators in
that one cycle.

A grant reaches the tracker from the grant register. In the first cycle
that a grant sits there, its entry is being released, and at the next edge
the entry is freed and its column is cleared in every row. The clear acts
only on rows that were already valid, and a row written at that edge keeps
the value computed for it, which already leaves the released entry out. A
request whose conflicting predecessor was granted in the previous cycle is
therefore not yet eligible, and a dependent entry is granted two cycles
after the entry it waits on at the earliest. This is the timing of the
late-release run of the protocol models. Two cycles is also the latest. An
entry whose last dependency is granted is eligible from the second cycle
after that grant, so at the head of its queue, with a credit of its kind
and room in the packer, it is granted exactly two cycles after the entry it
waited on, and with the link ready its header is sent two cycles after that
entry's header. The testbench checks this for every ordered pair of entries
of every tracker.

The next free entry is the lowest free one, chosen a cycle ahead together
with the tracker's room bit. A released entry can be taken from the cycle
after its release, never in the same cycle.

A fence is normally a read with the fence bit set, which is how the
protocol models take it. A write with the fence bit is ordered as a fence
and is queued and credited as a write.

Class queues and enqueue
~~~~~~~~~~~~~~~~~~~~~~~~

A class queue entry is 128 bits. Its tracker index takes the top field,
so its width follows TRACKER_DEPTH, 5 bits up to a depth of 32 and 6 bits
above it.

========= ======== ==========================================
Bits      Field    Use
========= ======== ==========================================
95:0      header   the request header
102:96    line     pool line of a write, 0 in the read queues
104:103   channel  channel of the request
116:105   stamp    age stamp
121:117   index    tracker entry (122:117 above depth 32)
127:122   spare    (127:123 above depth 32)
========= ======== ==========================================

A queue takes an entry while its two macros hold fewer than 64 entries.
Its head buffer holds three more, so a queue holds 67 requests. Entries
that enter in the same cycle share a stamp. u_enq serves the queues, the
two pool halves and the line allocator with one rotating pointer over the
channels, as the interface describes, and the age hold-off is described
below under `Age stamp and hold-off`_.

Data pool
~~~~~~~~~

The free list gives a new write the lowest free line, chosen a cycle ahead
so that beat 0 is written at an address that is already in a register.
The release of a line comes from the packer through a register, so the
free list sees a line one cycle after its data flit is sent, and a beat 0
that waits on a full pool can take that line at the second edge after the
flit is sent. The chosen line is kept until a beat 0 takes it, even when a
lower line is freed in the meantime, and the lower line is then chosen for
the next beat 0. No line is lost in this way, so after any traffic all 128
lines can be taken again. The testbench checks this after a beat 0 has
taken each line from 1 to 127 while every line below it was free.

Arbiter
~~~~~~~

Queue heads are compared in pairs by the wrap-aware difference of their
stamps. On equal stamps, which belong to entries enqueued in the same
cycle, the lower queue number wins. Starved heads are compared by their
passed-over counters, the lower queue number first on equal counts. A
passed-over counter advances in each cycle in which its head is eligible
and another head is granted, which with one grant per cycle is the same
as counting the grants of other heads. A new STARVE_BOUND from the
crossing is used from the edge that loads it, against counters that keep
their counts. A core reset clears every passed-over counter, so no count
from before the reset carries over.

Returned credits are captured in a register and added to the counters one
cycle later, so a credit returned in one cycle can be spent by a grant two
cycles later. The packer has room while the headers in the open flit and
a grant waiting in the grant register are at most four together.

Packer
~~~~~~

The open flit collects up to four headers in grant order. A grant moves
from the grant register into the open flit, or straight into the flit
register together with the open headers when a header flit is loaded. A
grant that finds the open flit full waits in the grant register.

A write's header may be sent before its line is read from the pool. Its
data flit still follows the header flit in header order, with no other
flit between them, and when the next data flit is not ready, flit_valid is
0 for that cycle. The pool read of a granted write is issued from the
grant register when no earlier read waits, and otherwise from a line
queue of eight entries, always in grant order and from the data buffer's
registered occupancy. When the data buffer is empty, the line read from
the pool goes straight into the flit register. The flit count is
incremented one cycle after a flit is sent, which keeps flit_ready off
its carry chain.

Pipeline and read latency
-------------------------

The read latency is counted in clk edges, from the edge that samples the
read at the input pins to the edge at which the link samples the flit
that carries it.

==== ================================= =========================================
Edge Register loaded                   Place
==== ================================= =========================================
0    port register                     north strip, under the channel's pins
1    tracker row, queue macro write    trackers, queue macros
2    queue macro read                  queue pairs, east end of the macro row
3    head buffer                       above the queue pairs, beside the arbiter
4    grant register                    arbiter
5    flit register                     north strip, under the flit pins
6    flit sampled by the link
==== ================================= =========================================

This gives 6 against the specification's limit of 7 for an uncontended
read. The seventh cycle is kept for one pipeline station, to be spent only
where the routed bus plan shows a segment over its wire share. The placed
design shows none.

Sizes and margins
-----------------

In-flight requests
~~~~~~~~~~~~~~~~~~

Requests waiting for a grant are bounded by the smallest of three limits:

- the trackers, 4 x TRACKER_DEPTH = 124 at the chosen depth of 31 (96
  to 144 over the legal depths),
- one class queue, 64 entries plus 3 in its head buffer, so 67,
- for writes, the pool's 128 lines, which also hold the data of granted
  writes until their data flits are sent and the line of a write whose
  beat 1 has not yet arrived.

A transfer that meets a full limit stays in its port register, and
reqN_ready falls once the skid register behind it is full. At depth 31 the
trackers are the tighter limit for writes too. When RwD credits are
withheld, each channel holds 31 writes in its tracker and the beat 0 of
one more write in a pool line, which together take exactly the 128 lines.

Age stamp and hold-off
~~~~~~~~~~~~~~~~~~~~~~

The stamp counts enqueue cycles, not requests, so the number of requests
in flight does not bound the distance between two stamps. A write can sit
at a queue head without an RwD credit while reads enter and leave on Req
credits in every cycle. Its stamp then falls behind the counter by one for
each enqueue cycle.

The hold-off restores the bound. Transfers that write a class queue
(reads, fences and the beat 1 of a write) are held while the counter is
2,040 or more ahead of the oldest queue head. A write's beat 0 writes only
the pool and is never held. The decision is a register, set from the
counter's next value, so the counter stops exactly 2,040 ahead of the
oldest head in view. The testbench counts 2,039 reads let in behind a
write held by a long RwD credit stall. The register can also hold
transfers for one cycle after the oldest head is granted.

The decision compares the counter with the heads held in the head
buffers. An entry on its way from a macro to an empty head buffer is out
of view for at most two cycles, and the counts from 2,041 to 2,047 cover
the counter's advance in that time. No stamp in the queues is therefore
ever more than 2,047 behind the counter, and the wrap-aware comparison of
12-bit stamps (exact for distances up to 2,047) is always right.

The width of 12 bits keeps the hold-off out of normal traffic. With
credits flowing and the link ready, a request waits behind the other
queued requests, of which there are at most 4 x 31 - 1 = 123 at the chosen
depth, so its stamp falls a few hundred behind the counter at most. A
stall of the link stops the enqueues once the trackers or queues are
full, so the counter stops too. Only a credit stall of one kind under
traffic of the other kind reaches 2,040. The 12-bit stamp fits in the
128-bit entry beside the header, line, channel and index, with bits to
spare.

Head buffer and data buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head buffer of each queue and the data buffer at the packer are
refilled from a macro, one read per cycle, and each read is issued from
the buffer's registered occupancy. One slot then goes round a loop of
three edges. The read is issued at edge k, the data is loaded into the
slot at edge k+1, and the slot is emptied into the next register at edge
k+2, so its next read can be issued at edge k+3 at the earliest. Each slot
serves one entry every three cycles, and three slots are needed for one
entry per cycle. A pipeline station added to the loop adds one cycle to
it, and one slot to the buffer.

With two slots a single queue issues only two entries in three cycles, and
a write-only stream gives two data flits in three cycles. Both buffers
therefore have three entries, of one queue entry and of one 512-bit line.
The pool read is issued from the data buffer's occupancy, never from
flit_ready, whose path from the far pins would otherwise reach the macros
in the same cycle.

Throughput
~~~~~~~~~~

The block can send one flit in every cycle with the link always ready.
The x8 link at 32 GT/s takes a flit about every 2.1 ns, 2.1 cycles of
the 1 GHz clock on average, so the block can offer flits 2.1 times as
fast as the link takes them, and
the link never waits for the block while requests are queued.

Port budgets
~~~~~~~~~~~~

Each port budget is the delay outside the block, counted from the mean
clock arrival. What is left inside holds the clock skew of the port
register against the mean, the pin buffer, the wire, and the register's
setup or clock-to-output time.

============= ============= ========= =============================
Ports         Period        Outside   Inside, after 35 ps uncertainty
============= ============= ========= =============================
req*          1,000 ps      590 ps    375 ps
crd*          1,000 ps      470 ps    495 ps
flit*         1,000 ps      530 ps    435 ps
ring*         5,000 ps      2,000 ps  2,965 ps
scan* (func)  1,000 ps      40%       565 ps (chain 16: 2,965 ps)
all (shift)   10,000 ps     40%       5,965 ps
============= ============= ========= =============================

The request ready output carries the channel's 590 ps because its wire
crosses the controller as the request does.

Wire share
~~~~~~~~~~

No station-to-station segment may spend more than 60% of the period in
wire and repeaters, which is 0.6 x 1,000 ps = 600 ps. The rest of the
period holds the clock-to-output time, the logic (or a macro's 218 ps read
access), the setup time and the 35 ps uncertainty. The `bus plan
<bus_plan.html>`_ gives the estimate and the routed figure of every bus.

Clocks, resets and modes
------------------------

============ ======== ========== ========== =============================
Clock        Port     func       shift      Relation
============ ======== ========== ========== =============================
core         clk      1.000 ns   10 ns      asynchronous to the ring clock
ring         ring_clk 5.0 ns     10 ns      asynchronous to the core clock
============ ======== ========== ========== =============================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in
both modes. Timing is signed off at SS 0.63 V 100 C and at FF, with 5% OCV
on cells and nets and 10% on the SRAM macros, whose Liberty is typical
only.

Each domain has its own active-low reset, rst_n and ring_rst_n, which may
assert asynchronously and passes a two-stage synchronizer on its own
clock. The first stage is cleared at once by the raw reset, and the
second takes the first at each edge, so the synchronized reset asserts at
the first edge after the raw reset falls and releases at the second edge
after it rises. Every register that needs a reset value takes the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. A flop that the reset does not clear never takes a
reset that asserts between edges into its data or clock-gate enable,
because flops sampling it at one edge could disagree. Each handshake
output is gated at its port by a second chain of two stages, both
cleared at once, ANDed with the synchronized reset, so it falls as soon
as the reset asserts and never opens before the logic leaves reset. No
first stage feeds anything but its second. Where the two chains resolve
a release differently the gate opens one edge after the logic, which the
registered outputs absorb, since each is 0 for at least an edge after
the release. The first stages and the gate chains are the only flops
with an asynchronous reset (seven in the design, since the core reset's
synchronizer into ring_clk drives no output), and the synchronized reset is ORed
into every clock-gate enable so that gated registers see their reset too.

The modes are func and shift. In shift, scan_en is 1, both clocks run at
100 MHz and both resets are held inactive.

Ring and crossings
------------------

Ring node
~~~~~~~~~

The node registers each incoming byte and judges it one cycle later
against the raw input of the next cycle. A command byte is forwarded when
a byte follows it, and a data byte when an idle cycle follows it. A frame
of one byte is therefore not forwarded, and of a frame of three or more
bytes only the command byte is forwarded. An access is performed at the
edge after the data byte is sampled, while the output register still
holds the command byte, and only when an idle cycle follows. A reset, or
a frame of three or more bytes, sets a skip flag that blocks forwarding
until an idle cycle is seen at the raw input. Because the input register
reads idle for one cycle after the reset whatever the ring carries, only
an idle cycle sampled after the synchronized release re-arms the node.
A frame whose command byte is sampled at the third ring_clk edge after
ring_rst_n rises, or earlier, is therefore always dropped, neither
forwarded nor performed, because the synchronized release comes at the
second edge at the earliest. The testbench checks that a frame at the
third edge is dropped, and finds one at the fourth already answered. The
interface guarantees the fifth, which leaves an edge for the synchronizer.

Crossings
~~~~~~~~~

The two crossings are toggle handshakes. The sender holds the data and
flips a toggle, and the receiver takes the data once the toggle has
passed its two synchronizer stages and flips an acknowledge back.
Configuration (STARVE_BOUND and CTRL) goes to the core and status (the
two overflow bits, IDLE and the flit count) comes back. Apart from the
resets, no other signal crosses between the clocks, and each crossing has
a maximum delay bound in the constraints.

The core reset is also synchronized into ring_clk on a path of its own.
It drives STATUS bit 0 and resets the ring side of both crossings, whose
core side the core reset clears directly. A ring reset never resets
either crossing, so the toggles on the two sides stay paired.

The ring side sends STARVE_BOUND and CTRL whenever they differ from the
values last sent and no transfer is in flight, once when the core reset
ends, and never while the synchronized ring reset is asserted. That reset
changes only at ring_clk edges, so CTRL, STARVE_BOUND and the send
decision change together. A value written while a transfer is in flight
goes out when the acknowledge returns, so the last value written always
reaches the core. Through a ring reset the core keeps its
old bound, and after the release it takes 16 as a change from the value
last sent. The core side loads the value at the first edge after its
synchronized toggle changes, and the arbiter uses it from that edge on.
A value written while no transfer is in flight is sent at the second
ring_clk edge after the edge that samples the frame's data byte, and the
core loads it at the third clk edge after the send, or at the fourth when
the send falls within a setup time of a clk edge.

The core side sends a snapshot of the overflow bits, IDLE and the flit
count each time the previous one is acknowledged. The ring side's copies,
their masks and STATUS bit 0 all follow the synchronized core reset in the
ring domain, which changes only at ring_clk edges. STATUS bit 0 therefore
never reads 1 together with an overflow bit, IDLE or a nonzero
FLIT_COUNT0, and a read of FLIT_COUNT0 loads either the count or 0 into
the holding register. The core reset itself leaves the holding
register as it is, and only a ring reset clears it.

The testbench measured these lags against the interface's limit of 16
ring_clk cycles (80 core cycles). The core used the ring's STARVE_BOUND
13 to 14 core cycles after rst_n rose, and 16 about 14 core cycles after
ring_rst_n rose. A flit count read was 16 to 27 core cycles old.
Because the snapshot passes the two synchronizer stages of the status
toggle before the ring copy loads it, a read of FLIT_COUNT0 returns a count
that the core held at least two ring_clk cycles before the edge that
samples the frame's data byte. The testbench checks this bound on every
count that it reads under traffic.

Memories
--------

============== ==================== ===== ============ ==============================
Use            Macro                Count Size (um)    Ports
============== ==================== ===== ============ ==============================
class queues   fakeregfile_64x64    8     8.36 x 28.0  1R1W, rclk and wclk gated from clk
data pool      fakeregfile_128x64   8     8.36 x 33.6  1R1W, rclk and wclk gated from clk
============== ==================== ===== ============ ==============================

The kit ships only abstracts of these macros, a LEF and a typical Liberty,
with no GDS and no usable model, so the project writes their behavioural
models and the macros are black boxes in LVS. Their read data follows
rclk by 218 ps in that Liberty, and every input has a setup time of 50 ps.
The 10% derate on them stands in for the missing slow view. Each macro sits
behind a wrapper (iarb_regfile_64x64, iarb_regfile_128x64) that ties the
write mask to all ones and gates the macro's write and read clocks by its
write and read enables (release 2.2), because each clock edge costs the
macro's clock-pin energy whether it is enabled or not. The macro holds its
contents and its read data without an edge, as it does with the enable
low. A read at the edge that writes the same address
returns the old data, and the design never relies on such a read.

The pool stores line bits 64k+63 to 64k in macro k. Beat 0 goes to macros
0 to 3 and beat 1 to macros 4 to 7, each half with its own write address
and a 4:1 beat select, so beat 0 of one channel and beat 1 of another are
written in the same cycle. A line read takes all eight macros at one
address.

Every figure that rests on these abstracts (macro timing, macro power,
and the drop that macro current causes) is an estimate.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the placed area of cells and macros at a starting
utilization, at the 1.8:1 ratio of the slot beside the root-port
controller, on whole rows (0.27 um) and sites (0.054 um). A margin of
1.08 um on each side gives the die. Release 2.0 starts at 60.5%, which
gives a core of 394 rows of 3,549 sites, 191.646 x 106.380 um, and a die
of 193.806 x 108.540 um (21,035.7 um2).

Before RTL freeze the die was estimated at about 213 x 119 um. The cells
were estimated at 7,700 um2 and the macros take 8 x 8.36 x 28.0 + 8 x
8.36 x 33.6 = 4,120 um2, so the core needed (7,700 + 4,120) / 0.48 =
24,600 um2 at a starting utilization of 48%, which was set low because
the block is bus-bound. At 1.8:1 this gave a core of 210.5 x 117.0 um.

Cells counted at synthesis miss the pin buffers, repeaters and clock
buffers. TRACKER_DEPTH is therefore set from the placed standard-cell
count of a trial placement, to bring it nearest 50,000. Trial placements
(without taps and fill) held 49,363 cells at depth 30, 50,400 at 31 and
51,797 at 32, so TRACKER_DEPTH is 31. The outline was then frozen at RTL
freeze from the placed area of the depth-31 trial, 8,214.6 um2 of cells
and 4,119.8 um2 of macros. At 48% these need 25,697 um2, a core of 443
rows of 3,978 sites (214.812 x 119.610 um) and a die of 216.972 x
121.770 um (26,420.7 um2). Releases 1.0 to 1.2 used this outline. Their
placed design filled 48.1% of the core with cells and macros, and the
routed one 51% with its clock and hold buffers.

Release 2.0 keeps the rule and the frozen placed area, but the
specification's compact outline allows at most 21,137 um2 of die, which
is 80% of the 26,421 um2 of the earlier releases. The starting
utilization is therefore the lowest whose die fits. At 60.5% the
12,334.4 um2 of cells and macros need a core of 20,387 um2 and give the
die above, while at 60.0% the die would take 21,205 um2. On the first
compact placement 8,287 um2 of cells, 44 um2 of taps and 4,120 um2 of
macros fill about 61% of the core. The runs are recorded in runs/.

Regions
~~~~~~~

All 16 macros stand in one row of facing pairs along the south edge, and
the logic takes one band above the row over the whole width. The band is
70.8 um high and reaches y 107.5 um, from y 36.7 um over the pool pairs
and from y 31.3 um over the shorter queue pairs. In R11 the pool pairs
stood in a south row and the queue pairs two rows high in an east
column, which on this outline would take 60 of the 108 um of die height.

The macro row is placed by the floorplan script. The port, skid and flit
registers are fixed in the station boxes of the north strip before
placement, and the beat selects are held in fences. The other regions
are where placement put their logic on the first compact layout.
Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Extent (um, approximate)
     - Contents
   * - north strip
     - y 74.5 to 107.5, x 6.0 to 187.8
     - port and skid registers in a station box 33 um deep under each
       channel's pins, flit register in a box under the flit pins,
       credit registers
   * - beat-select fences
     - y 38.7 to 52.7, over each pool pair
     - the 4:1 beat selects of the pair
   * - trackers
     - in the band, not fenced
     - each channel's tracker, where timing-driven placement puts it
   * - east logic
     - band above the queue pairs, under the flit pins
     - head buffers, arbiter, packer and data buffer
   * - west
     - beside the west pins, above the pool row
     - ring node, crossings and reset synchronizers
   * - spare cells
     - the band, seven columns and four rows
     - spare-cell islands
   * - pool row
     - y 1.1 to 34.7, x 1.1 to 94.2
     - the eight pool macros as four facing pairs
   * - queue row
     - y 1.1 to 29.1, x 98.7 to the east edge
     - the eight queue macros as four facing pairs

The new entry's hash in a tracker fans out to all TRACKER_DEPTH
comparators in one cycle, so the bus plan puts each tracker under its
own channel's pins, next to the port register that drives it. The
compact layout does not hold this. On the first compact layout tracker 0
stood at x 153 to 189 um, tracker 1 at x 53 to 125, tracker 2 under
channel 0 and tracker 3 at x 47 to 101, and every tracker path met
timing.

Pins
~~~~

Every wide interface is on the north (long) edge, in the controller's
order from west to east: channels 0 to 3 (each valid, ready, hdr, data),
credit return (crd_req, crd_rwd, crd_ready), then flit output
(flit_valid, flit_ready, flit_data, flit_fmt). The west edge holds the
clocks, resets, ring and scan. The south and east edges have no pins.

The north edge carries 4 x (1 + 1 + 96 + 256) + 9 + 522 = 1,947 pins and
the west edge 60. The north pins are spread between corner keep-outs of
6 um, from x 6.0 to 187.8 um, 0.093 um apart on average, with a free
track on either side of each pin. On M5 (48 nm pitch) this needs 2 x
1,947 = 3,894 tracks, or 187 um, so the edge must be at least 199 um
long for the pins to stay on M5 alone. R11's edge of 216.972 um kept
them all on M5. The compact edge gives only 3,787 M5 tracks, so the pins
alternate between M5 and M7 (64 nm pitch), which give 6,629 tracks
together. Each layer then holds a pin every 0.187 um.

Each channel's pins span about 33 um, from x 6.0 to 39.0 for channel 0
up to x 105.2 to 138.2 for channel 3. The credit pins take x 138.3 to
139.1, and the flit pins x 139.2 to 187.8 over queue pairs 1 to 3. The
west pins are on M4 above the pool row, where 1,331 tracks serve 60
pins. Every port that switches has a buffer beside its pin.

Macros
~~~~~~

Each macro has its signal pins on M4 along its left edge, with the read
data at its foot and the clocks, enables and write mask at its top.
Macros are placed in facing pairs, the left one MY and the right one R0,
so that both pin edges face a shared channel. Only R0 and MY are used.
Each macro has a halo of 2 um. The flow can also turn pairs over (R180
and MX), which puts the read data within 9.1 um of the band, but no
turned row kept the bus nets on their planned layers in the detailed
route (the bus plan's section Macro row). From the west edge the row holds pool pairs 0
to 3 and then queue pairs 0 to 3, which end flush with the east edge.

=============== ================================= ===========
Pair            x (um, approximate)               y (um)
=============== ================================= ===========
pool pair p     1.1 + 23.8 p to 22.8 + 23.8 p     1.1 to 34.7
queue pair q    98.7 + 24.0 q to 120.9 + 24.0 q   1.1 to 29.1
=============== ================================= ===========

Macro positions snap to a step of 0.432 um in x, so a pair's channel is
5.0 to 5.4 um wide. Neighbouring pairs stand back to back, 2.0 um apart,
and 4.2 um lie between pool pair 3 and queue pair 0. The channels hold
no rows.

Pool pair p holds macros p and p+4, so it takes the same 64-bit slice
(bits 64p+63 to 64p) of every channel's beat, for both halves of the
line. Each channel's beat bus therefore splits into four 64-bit slices,
one for each pair, which cross sideways above the row. The pool pairs
take the west half of the row, so every slice of channel 3 runs west to
them. The beat selects of each pair stand in a fence just above it, so
that only the selected data, the read data and the addresses run down
into the channel.

Queue pair q holds the two macros of queue q, and its head buffer stands
in the band above the queue pairs.

Layers
~~~~~~

Signals use M1 to M7. M8 and M9 carry only the power grid, whose supply
pins are on M9. M4 and M6 run east-west and M5 and M7 north-south. Over a
macro only M5 to M7 may be used, since the macros block M1 to M4, and no
unbuffered run over a macro may be longer than 40 um. The released
layouts do not meet this bound, and ``make check_macro_runs`` finds 196
runs over 40 um on R11 and runs of up to about 100 um along M6 over the
macro row on the compact layout. This is a known weakness and is listed
in the `release notes <release.html>`_.

The long buses are routed on M4 to M7, and the bus plan gives each bus
its layers and repeaters. The worst east-west cut lies at x = 96.6 um,
between pool pair 3 and queue pair 0, where about 1,310 wires cross:

- the header enqueue of channels 0 to 2 (369),
- the pool read-out (512),
- the tracker buses of channels 0 to 2 (114),
- the beat slices of channel 3 to the pool pairs (256),
- part of channel 2's beat slices (about 60).

Between the macro row and the north edge the cut has about 980 M6 tracks
and 1,400 M4 tracks.

Power grid
----------

The static drop on each rail must stay at or below 3% of the supply, the
package budget, which is 21 mV at the 0.7 V typical supply where it is
judged. Cells are fed by rails on M1 and M2 along the rows. These join
straps on M5, M6 and M7, narrow enough to leave most tracks to signals,
and the straps join a mesh on M8 and M9 over the whole die, whose M9 straps
are the supply pins. A macro grid of M5 straps over each macro reaches the
macro's M4 supply pins and the core's M6 straps.

The macros draw 3 mW (each 64x64) and 4 mW (each 128x64) at full rate,
56 mW in all, or 80 mA at 0.7 V. These are estimates on the abstract
models. Sign-off adds them to the macros' Liberty power. All 56 mW is
drawn in the macro row along the south edge. The cells' share comes from
the activity of the sustained workload, and the drop is checked at the
sum.

Release 2.0 keeps the grid of R11, with these strap pitches:

===== ============ ===============
Layer Core         Over each macro
===== ============ ===============
M5    10.8 um      2.16 um
M6    10.8 um      5.4 um
M7    21.6 um      4.32 um
M8    10.8 um
M9    10.8 um
===== ============ ===============

On the first compact layout sign-off found a static drop of 2.21% on VDD
and 1.22% on VSS (typical corner, 0.7 V, workload activity), worst at the
east queue macro u_q3.u_ram1, against 1.47% and 1.69% on R11. Release 2.1
keeps these straps and adds an M9 strap of the missing rail over each
register file that the pattern crosses with one rail only (pool files 2
and 7 and the east queue file). At 1 GHz, with the register files at
3.53 and 4.71 mW, sign-off found 1.73% on VDD and 1.48% on VSS (run
S16).

Clocking
--------

clk enters on the west edge and its tree spans the whole die. Port budgets
count from the mean clock arrival, so the tree is balanced with the port
registers in the north strip close to the mean. The macros' rclk and wclk
pins are clocked from the register tree, not from a tree of their own, to
keep them within the skew of the registers that feed them. Each pin has
its own clock gate, which takes the place of a leaf buffer beside the pin
and is an ICGx5 in the layout, because the RTL's ICGx2 drives the 25 fF
pin too slowly (`Power recovery <power_recovery.html>`_). The wide
registers (port and skid registers, head buffers, grant register, open
flit slots, data buffer, flit register) are clock-gated by ICG cells
behind the wrapper iarb_clock_gate, whose test enable is scan_en. Clock
nets use M4 to M7.

ring_clk has a small tree of its own in the west, for the ring node, the
ring side of the crossings, the ring reset synchronizer and the core
reset's synchronizer into ring_clk.

Scan
----

The design has full scan. Every flop except the seven with an asynchronous reset (section Clocks, resets and modes) is a scan flop, and a chain never mixes the two
clocks. The core's
flops form 16 chains of nearly equal length on clk, and the ring's flops
one chain on ring_clk. The synthesized flops are replaced by their scan
twins after the floorplan, and the chains are stitched by location after
the first global placement, so the RTL ties scan_out to 0. The reset
synchronizers' second stages, which the reset ECO stage places on
release 2.4's layout, each join the chain of the nearest scan flop on
their clock, straight ahead of it. No chain ends
on the first stage of a synchronizer. In shift, scan_en holds every clock
gate open.
