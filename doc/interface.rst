Interface of iarb
=================

iarb is the CXL.mem ingress arbiter of one x8 root port. It takes M2S
requests from the home-agent bridge on four request channels, keeps the
order that CXL.mem requires within each channel, queues the requests by
class, and packs their headers and write data into 512-bit flits for the
link layer. The link returns Req and RwD credits, which the block spends
as it sends requests. A register ring on its own clock configures the
block and reads its status.

The block's internal structure, floorplan and budgets are given in the
`specification <spec.html>`_.

Parameters
----------

============== ======= ======= ===================================
Parameter      Default Legal   Meaning
============== ======= ======= ===================================
TRACKER_DEPTH  31      24..36  ordering entries per request channel
============== ======= ======= ===================================

The testbench never overrides TRACKER_DEPTH.

Ports
-----

Ports are listed in the order of the module header. N is the channel
number, 0 to 3. A budget is the delay outside the block, counted from the
mean clock arrival at the registers, in the functional mode. In the
shift mode every port has 40% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk
     - in
     - 1
     -
     -
     - core clock, 1.000 ns (1 GHz)
   * - rst_n
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     -
     - ring clock, 5.0 ns (200 MHz), asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     -
     - ring reset, active low
   * - reqN_valid
     - in
     - 1
     - clk
     - 590 ps
     - the channel offers a transfer
   * - reqN_ready
     - out
     - 1
     - clk
     - 590 ps
     - the block takes a transfer at this edge if one is offered
   * - reqN_hdr
     - in
     - 96
     - clk
     - 590 ps
     - M2S request header (see `Header fields`_)
   * - reqN_data
     - in
     - 256
     - clk
     - 590 ps
     - data beat of a write
   * - crd_req
     - in
     - 4
     - clk
     - 470 ps
     - Req credits returned in this cycle, 0 to 15
   * - crd_rwd
     - in
     - 4
     - clk
     - 470 ps
     - RwD credits returned in this cycle, 0 to 15
   * - crd_ready
     - out
     - 1
     - clk
     - 470 ps
     - the block counts the returns sampled at this edge
   * - flit_valid
     - out
     - 1
     - clk
     - 530 ps
     - a flit is offered
   * - flit_ready
     - in
     - 1
     - clk
     - 530 ps
     - the link takes the offered flit at this edge
   * - flit_data
     - out
     - 512
     - clk
     - 530 ps
     - flit payload, four 128-bit slots
   * - flit_fmt
     - out
     - 8
     - clk
     - 530 ps
     - kind of each slot
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - 2.0 ns
     - a ring byte arrives
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - 2.0 ns
     - ring byte
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 2.0 ns
     - a ring byte leaves
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - 2.0 ns
     - ring byte
   * - ring_node_id
     - in
     - 3
     - ring_clk
     - 2.0 ns
     - node number of this block, a static strap
   * - scan_en
     - in
     - 1
     - clk
     - 40%
     - 1 in the shift mode
   * - scan_in
     - in
     - 17
     - clk, ring_clk
     - 40%
     - chain inputs, chains 0 to 15 on clk, chain 16 on ring_clk
   * - scan_out
     - out
     - 17
     - clk, ring_clk
     - 40%
     - chain outputs, tied to 0 in the RTL

Every handshake output (reqN_ready, crd_ready, flit_valid,
ring_out_valid) comes from a register and is forced to 0 at once when the
reset of its domain asserts. None of them depends on an input in the same
cycle. flit_data and flit_fmt are defined only while flit_valid is 1, and
ring_out_data only while ring_out_valid is 1.

Request channels
----------------

A transfer takes place at a rising edge of clk at which reqN_valid and
reqN_ready are both 1. The bridge may raise and drop reqN_valid freely
between transfers. The four channels are independent, and each may
transfer in every cycle.

A read is one transfer. Its header is taken and its beat is ignored. A
write is two transfers. The first carries the header and beat 0 (bytes 0
to 31 of the line), and the second carries beat 1 (bytes 32 to 63) with
its header field ignored. The two transfers of a write are consecutive
transfers of one channel, so no other transfer of that channel comes
between them, though idle cycles may.

Header fields
~~~~~~~~~~~~~

======= ======== ===================================================
Bits    Field    Meaning
======= ======== ===================================================
0       write    1 for an M2S RwD write, 0 for an M2S Req read
1       tc       traffic class
2       fence    ordered against every other request of its channel
48:3    line     line address, physical address bits 51:6
95:49   opaque   carried unchanged to the flit
======= ======== ===================================================

The block interprets bits 2:0 and the line, and sends every header
unchanged. A write is sent with the header of its first transfer. The
fence bit may be set on a read or a write. A fenced write is ordered as a
fence and is queued, credited and sent as a write.

Order
-----

The block orders requests within each channel only. Addresses are hashed
to home agents before they reach the block, so two requests to one line
always come on one channel. Each line address is hashed to 12 bits::

   hash = line[11:0] ^ line[23:12] ^ line[35:24] ^ {2'b00, line[45:36]}

A request depends on an older request of its channel that is still
waiting when the hashes are equal and either of the two is a write, or
when either is a fence. A request is sent only when it depends on
nothing. Two different lines with equal hashes are therefore ordered like
one line, which only adds order.

A request is sent when the link takes the flit that carries its header.
Within one flit, a header in a lower slot is sent before a header in a
higher slot. The order in which a channel's requests are accepted is the
order of their first transfers.

.. list-table:: Order of two requests A and B, A accepted first
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - same channel, same line, both reads
     - free
   * - same channel, same line, either a write
     - A is sent before B
   * - same channel, different lines with equal hash, either a write
     - A is sent before B
   * - same channel, different hashes, neither a fence
     - free
   * - same channel, A or B a fence
     - A is sent before B
   * - different channels, any lines, fences included
     - free
   * - same class queue (see `Class queues`_), any channels
     - A is sent before B if A entered the queue first

A fence is therefore sent after every older request of its channel and
before every younger one. A write's data flit follows its header as
described in `Flits`_.

A request that depends on another can be granted no earlier than two
cycles after it. A chain of dependent requests of one channel is
therefore sent at a rate of at most one request every other cycle.

Class queues
------------

Each accepted request waits in one of four class queues.

===== =====================
Queue Contents
===== =====================
0     reads of traffic class 0
1     reads of traffic class 1
2     writes of traffic class 0
3     writes of traffic class 1
===== =====================

A read enters its queue with its transfer. A write enters its queue with
its beat 1, after beat 0 has been written to the data pool, so a write is
never sent before all its data is held. Each queue holds 64 entries plus
three in its head buffer, so at most 67 requests wait in one queue.

Every entry gets a 12-bit age stamp from a counter that advances by one
in each cycle in which at least one request enters a queue. Requests that
enter in one cycle share a stamp, and always come from different
channels. Stamp a is older than stamp b when (b - a) mod 4096 lies in 1
to 2047.

Enqueue
-------

Moving a transfer from a channel into the block needs shared resources.

============================ ==============================================
Transfer                     Resources
============================ ==============================================
read                         its class queue, a tracker entry of its channel
write, first transfer        pool half 0 and a free pool line
write, second transfer       pool half 1, its class queue, a tracker entry
============================ ==============================================

The block has 128 pool lines and TRACKER_DEPTH tracker entries per
channel. A pool line is taken by a write's first transfer and freed when
its data flit is sent. A tracker entry is taken when a request enters its
queue and freed when the request is granted. Requests that have entered a
queue and are not yet granted are therefore at most 4 x TRACKER_DEPTH, 124
at the default depth, and at most 67 in one queue. Besides them, each
channel holds at most two transfers, in its port and skid registers.

With RwD credits withheld and writes offered on all four channels at the
default depth, each channel takes 31 writes into its tracker, the beat 0
of one more write into a pool line with its beat 1 waiting in the port
register, and one more transfer into its skid register. That is 65
transfers for each channel, and all 128 pool lines are in use.

In every cycle one rotating pointer over the channels decides. The
channels are considered in order from the pointer upward, wrapping from 3
to 0. A channel takes its resources when it holds a transfer, none of its
resources was taken by a channel considered earlier in that cycle, and
there is room (a free queue entry, pool line and tracker entry as needed,
and the age hold-off clear). The pointer then moves to the channel after
the first one, counted from the pointer, that took its resources. A core
reset sets the pointer to channel 0. Where transfers need different
resources (for example a read of class 0 and a read of class 1, or beat 0
of one write and beat 1 of another), they all proceed in the same cycle.

Rotating priority bounds the wait. While a channel holds a transfer for
which there is room, at most three transfers of other channels that need
one of its resources are taken before it. With all four channels offering
continuous traffic to one queue and room in it, the queue takes the
channels in turn, so between two requests of one channel in the flit
stream there are at most three requests of other channels.

When there is no room, the transfer stays in the channel's port register,
the skid register behind it takes at most one more transfer, and
reqN_ready then stays 0 until the port register moves on. Nothing is
dropped or reordered. This covers a full class queue, a full pool (128
lines in use), a channel whose tracker entries are all in use, and the age
hold-off. A write's first transfer needs no tracker entry and is not
subject to the hold-off, so it can take a pool line while its second
transfer waits.

Age hold-off
~~~~~~~~~~~~

While (stamp counter - stamp of the oldest queued request) mod 4096 is
2,040 or more, no transfer enters any queue. The transfers held are
reads, fences and the second transfers of writes. The first transfer of a
write enters the pool and is never held. The oldest queued request is the
oldest of the four queue heads. The decision is registered and made from
the counter's next value, so the counter stops at exactly 2,040 ahead of
the oldest head, and 2,039 enqueue cycles follow the one that stamped it.
A request on its way to an empty head buffer is seen at its head up to
two cycles late, so the distance may pass 2,040 by a few counts but never
exceeds 2,047. The hold-off keeps every pair of stamps that are compared
within 2,047 of each other, so the comparison is always exact.

The hold-off acts only when one request has waited for over 2,000
enqueue cycles (about 2.4 us at one enqueue per cycle), as in a long
credit stall of one kind under traffic of the other kind. The oldest
queued request never depends on another queued request, so it can be
granted as soon as a credit of its kind returns. Because the decision is
registered, transfers may still be held in the cycle after that grant.

Arbitration
-----------

The arbiter grants at most one queue head per cycle. A head is eligible
when it depends on no older request of its channel, a credit of its kind
is available (Req for a read, RwD for a write), and the packer has room.
The packer has room while at most four headers granted in earlier cycles
have not yet been loaded into the flit register. Among eligible heads the
oldest stamp wins, and on equal stamps the lower queue number wins.

Starvation is bounded by STARVE_BOUND (B, a ring register, 16 after
reset). Each head has an 8-bit counter, saturating at 255, that counts
the cycles in which the head was eligible and another head was granted.
The counter clears when its head is granted. With B > 0, a head whose
counter is B or more is starved. When any eligible head is starved, the
starved head with the largest counter wins, and on equal counters the
lower queue number wins. No head is passed over by more than B + 3 grants
while it is eligible. B = 0 turns the starvation rule off, and the oldest
eligible head always wins. A new bound applies from the cycle in which
the core takes it, and the counters keep their counts when it changes.

Credits
-------

The block keeps two 8-bit credit counters, Req and RwD, which are 0 after
a core reset. At each edge at which crd_ready is 1, crd_req and crd_rwd
are sampled as returned credits. A return sampled at one edge is added to
its counter at the next edge, and can be spent by a grant in the cycle
after that. A read that waits only for a Req credit, with flit_ready at 1,
is therefore sent at the fourth edge after the edge that samples the
credit. Returns sampled while crd_ready is 0 are dropped. A granted read
spends one Req credit and a granted write one RwD credit. A head needs a
counter above 0 to be eligible, so while the Req counter is 0 the reads
wait at their heads and the writes go on, and the other way round.

The new value of a counter is old + returned - spent. When that sum is
above 255, the counter becomes 255 and the credit overflow bit of its kind
is set. The two overflow bits are sticky until the next core reset and
are read in the STATUS register. crd_ready is 0 during a core reset and
rises after it, at the same edge as reqN_ready, and stays 1 until the next
core reset.

Flits
-----

A flit is four 128-bit slots. Slot s is flit_data[128*s+127:128*s], and
flit_fmt[2*s+1:2*s] gives its kind.

==== ============================ ==========================
Kind Slot content                 Used in
==== ============================ ==========================
0    128'b0                       header flit, unused slot
1    {32'b0, header} of a read    header flit
2    {32'b0, header} of a write   header flit
3    line data                    data flit
==== ============================ ==========================

A header flit carries one to four headers in slots 0 upward, in grant
order, and its unused slots follow them. A data flit carries the whole
line of one write, beat 0 in slots 0 and 1 (flit_data[255:0]) and beat 1
in slots 2 and 3 (flit_data[511:256]), with flit_fmt = 8'hFF. When a
header flit carries k write headers, the next k flits sent are their data
flits, in the order of the headers in the header flit. No other flit is
sent between them, but flit_valid may be 0 in cycles before or between
them while their lines are read from the pool.

A flit is sent at an edge at which flit_valid and flit_ready are both 1.
Once flit_valid is 1, it stays 1 and flit_data and flit_fmt stay unchanged
until the flit is sent. When the link is ready, the packer sends what it
holds at once, so a header flit may carry fewer than four headers. Headers
accumulate in the next header flit only while a flit waits for the link
or while owed data flits are sent.

With flit_ready always 1, credits plentiful and enough requests offered,
a flit is sent in every cycle, whatever the mix of reads and writes.

The read latency is counted in clk edges from the edge that samples a
read's transfer to the edge at which the flit carrying its header is sent.
For a read that meets no other request, with a Req credit available and
flit_ready at 1, it is 6 edges and must never exceed 7.

Ring
----

The ring is a daisy chain of 8-bit bytes with a valid bit, on ring_clk. A
frame is two bytes on consecutive valid cycles, a command byte followed by
a data byte. Frames are separated by at least one idle cycle.

==== ========= =====================================
Bits Field     Meaning
==== ========= =====================================
7    write     1 for a write, 0 for a read
6:4  node      the node that performs the access
3:0  register  register address
==== ========= =====================================

A node forwards a frame of two bytes two ring_clk cycles after receiving
it. The node whose ring_node_id equals the node field performs the
access. On a write it writes the data byte into the register and forwards
the frame unchanged. On a read it replaces the data byte with the
register's value. Other nodes forward the frame unchanged.

A node performs an access only for a frame of exactly two bytes with idle
cycles before and after it. A frame of one byte is not forwarded. Of a
frame of three or more bytes, only the command byte is forwarded, which
the next node again treats as a frame of one byte. After such a frame, and
after leaving reset, a node forwards and performs nothing until it sees an
idle cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - read
     - 0x4D
     - identifier
   * - 1
     - STARVE_BOUND
     - read/write
     - 16
     - arbiter starvation bound B, 0 turns it off
   * - 2
     - STATUS
     - read
     -
     - bit 0 core in reset, bit 1 Req credit overflow, bit 2 RwD credit
       overflow, bit 3 IDLE, bits 7:4 zero
   * - 3
     - CTRL
     - read/write
     - 0
     - bit 0 QUIESCE, bits 7:1 read 0 and ignore writes
   * - 4
     - FLIT_COUNT0
     - read
     - 0
     - flit count bits 7:0, and the read copies bits 31:8 into the
       holding register
   * - 5
     - FLIT_COUNT1
     - read
     - 0
     - flit count bits 15:8 from the holding register
   * - 6
     - FLIT_COUNT2
     - read
     - 0
     - flit count bits 23:16 from the holding register
   * - 7
     - FLIT_COUNT3
     - read
     - 0
     - flit count bits 31:24 from the holding register
   * - 8
     - REVISION
     - read
     - 0x01
     - revision of the block

Other addresses read 0 and ignore writes, and writes to read-only
registers are ignored.

The flit count is the number of flits sent, 32 bits, wrapping, cleared by
a core reset. The ring holds a copy of it that follows the core's count
through the status crossing. A read of FLIT_COUNT0 returns bits 7:0 of the
copy and loads bits 31:8 of the same value into the holding register,
which FLIT_COUNT1 to FLIT_COUNT3 return. Software reads FLIT_COUNT0 first
and then FLIT_COUNT1, 2 and 3, and the four bytes then belong to one
count, even while flits are being sent. The holding register is cleared by
a ring reset and is not changed by a core reset.

A read returns the registers as they stand after the ring_clk edge that
samples its data byte, and the node drives that value out at the next
edge. FLIT_COUNT0 and the overflow bits read 0 whenever STATUS bit 0 reads
1, and a read of FLIT_COUNT0 then loads 0 into the holding register.

The value returned by a read of FLIT_COUNT0 is a value that the core's
count held within the 16 ring_clk cycles before the edge that samples the
frame's data byte. The overflow bits of STATUS follow the core with the
same lag. A write of STARVE_BOUND is used by the arbiter within 16
ring_clk cycles after the edge that samples the frame's data byte, and
the last value written always reaches the core, however quickly writes
follow each other.

Quiesce
-------

Power management stops new requests with QUIESCE (CTRL bit 0) and learns
from IDLE (STATUS bit 3) when every accepted request has been sent, before
it takes the link into a low-power state or resets the block.

A write of CTRL reaches the core as a write of STARVE_BOUND does, within 16
ring_clk cycles after the edge that samples the frame's data byte, and the
last value written always reaches the core. The core keeps its own copy of
QUIESCE, and the channels act on that copy one clk cycle after it changes.
QUIESCE is in effect from the clk edge after the core's copy becomes 1 to
the clk edge after it becomes 0.

While QUIESCE is in effect, every reqN_ready is 0, except on a channel
whose write has had its first transfer taken and not yet its second. On
that channel reqN_ready behaves as usual until the second transfer is
taken, so no write is left half taken. A transfer offered in the cycle in
which the core's copy becomes 1 may still be taken. Requests already
accepted are sent as usual, as credits and flit_ready permit, and QUIESCE
changes no rule of order, credits or flits.

IDLE is 1 in a clk cycle when the core's copy of QUIESCE is 1, every
reqN_ready is 0 and the block holds no accepted request. That means no
transfer in a port or skid register, no write waiting for its second
transfer, no request in a class queue or its head buffer, no grant in the
grant register, and nothing in the packer or the flit register (open
headers, lines waiting for their pool read, data flits owed, a flit not
yet sent or a sent flit not yet in the flit count). A tracker entry is
held only by a queued or granted request, so the trackers are then empty
too. IDLE therefore rises only after the link has taken the last flit of
the accepted requests, which needs their credits and flit_ready. Once a
read of STATUS has returned IDLE as 1, a read of the flit count that
follows it includes that flit.

STATUS bit 3 returns IDLE with the lag of the overflow bits, a value that
IDLE held within the 16 ring_clk cycles before the edge that samples the
read frame's data byte. It reads 0 while STATUS bit 0 is 1. Because a
write of CTRL and the status both take up to 16 ring_clk cycles to cross,
a read of STATUS within 32 ring_clk cycles after a write of CTRL may
return IDLE as it was before the write. Software waits 32 ring_clk cycles
after it writes CTRL before it relies on IDLE.

Once IDLE has been read as 1, no request is accepted until QUIESCE is
cleared and the 0 reaches the core, unless a reset intervenes as described
below. After a clear, the channels accept requests again within 16
ring_clk cycles, and IDLE reads 0 once the clear has crossed back.

clk may stop only while rst_n is low or after IDLE has been read as 1.
The ring keeps working, and a write of STARVE_BOUND or CTRL takes effect
within 16 ring_clk cycles after clk runs again.

Resets
------

Each domain has its own reset, which may assert asynchronously and is
synchronized to the domain's own clock by two stages. A reset pulse of any
width resets its domain in full.

Core reset
~~~~~~~~~~

While rst_n is 0, every reqN_ready, crd_ready and flit_valid is 0, from
the moment rst_n falls. The core reset clears every queue, tracker entry,
pool line, credit counter and overflow bit, held write header, flit and
the flit count. Requests accepted but not yet sent are lost. The bridge's
request side and the link layer's flit and credit side are reset with the
block, so transfers in flight on both sides are dropped together.

The ring keeps working through a core reset. A read of STATUS whose data
byte is sampled after rst_n falls returns bit 0 as 1, until two or three
ring_clk edges after rst_n rises. The ring registers keep their values.
The arbiter uses a bound of 16 during the core reset and takes the ring's
current STARVE_BOUND within 16 ring_clk cycles after rst_n rises.

After rst_n rises, every reqN_ready and crd_ready rise at the same edge,
early enough that they are 1 at the fifth clk edge after rst_n rises at
the latest. The testbench sees the first transfer taken at the fourth
edge. A transfer offered in the first cycle in which reqN_ready is 1 is
accepted and handled like any other, and credits returned in the first
cycle in which crd_ready is 1 are counted.

A core reset clears the core's copy of QUIESCE, as it returns the bound to
16, while the ring keeps CTRL. After rst_n rises, reqN_ready rises as
above whatever CTRL holds, and the value of CTRL reaches the core within
16 ring_clk cycles after rst_n rises, as STARVE_BOUND does. With QUIESCE 1
in the ring, transfers offered between those two points are accepted.
After power-up, rst_n must stay low until ring_clk has run for at least
two cycles. Apart from this, the release of reqN_ready after a core reset
keeps its timing and never waits for the ring clock or the ring reset. A
reading of IDLE from before a core reset says nothing about the block
after it. IDLE reads 0 during the core reset and then until the core has
QUIESCE again and the block is empty.

Ring reset
~~~~~~~~~~

While ring_rst_n is 0, ring_out_valid is 0 from the moment ring_rst_n
falls, and ring_in_valid is ignored. The ring reset returns STARVE_BOUND
and the holding register to their reset values. The core goes on sending
flits. It keeps its previous bound during the ring reset and uses 16
within 16 ring_clk cycles after ring_rst_n rises. The flit count and the
overflow bits are core state, so FLIT_COUNT0 and STATUS show them again
after the ring reset.

The ring reset returns CTRL to 0, which ends a quiesce. The core keeps
its copy of QUIESCE during the ring reset, so the channels stay closed
while ring_rst_n is 0, and takes QUIESCE 0 within 16 ring_clk cycles after
ring_rst_n rises. The channels then accept requests again. IDLE is core
state and is read again after the ring reset like the overflow bits.

After ring_rst_n rises, the node waits for an idle cycle before it takes
a frame. A frame whose command byte is sampled at the fifth ring_clk edge
after ring_rst_n rises or later, with ring_in_valid 0 at the edge before
it, is performed. An earlier frame may be ignored, but is never performed
in part.

Scan
----

scan_en is 1 in the shift mode, in which both clocks run at 100 MHz and
both resets are held inactive. Chains 0 to 15 are clocked by clk and
chain 16 by ring_clk. In the RTL scan_out is tied to 0 and scan_in is
unused. The chains are stitched after placement. After the shift mode,
both resets must be asserted before the block is used in the functional
mode.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Change
   * - 1.1
     - the block as first released, REVISION reads 0
   * - 1.2
     - CTRL, STATUS bit 3 and REVISION added, with the quiesce rules
       above, by a metal-only ECO on the layout of release 1.1 that uses
       its spare cells
   * - 2.5
     - a read returns the registers as they stand after the edge that
       samples its data byte, so a core reset that falls after that edge
       no longer shows in STATUS bit 0 of the read
