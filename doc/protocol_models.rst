Protocol models
===============

Ordering is one of the main jobs of iarb, so its ordering protocol is model-checked in Murphi. The message model follows requests from a channel to the link as a series of atomic steps and checks ownership, data, order and deadlock, and since release 1.2 the quiesce rules and IDLE. The pipeline model follows one channel's tracker cycle by cycle, from the port register to the grant, and checks that the conflict rows it writes are exact. Both models are small, at the sizes where requests first collide, and take the rules of the specification as they stand. The checker is rumur 2025.02.02 (Debian package ``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run on two threads. The states are left unpacked (``--pack-state off``), which takes about a tenth off the run time and fits in memory at every size. Run side by side, message_two_channels took 90 s unpacked in 254 MB and 99 s packed in 183 MB.

Message model
-------------

The model is ``protocol/message.m``. A request is a read, a fence or a write of two beats, with a line address and a traffic class. Each rule below is one step of the protocol. Rules that pick a tracker entry, a pool line or a request id may take any free one, so every free-list order is covered.

.. list-table::
   :header-rows: 1

   * - rule
     - step
   * - read, fence
     - takes a tracker entry and a read queue entry, writes the entry's conflict row and stamps it
   * - write beat 0
     - takes a pool line and writes beat 0 to its lower half, while the header and the line stay in the channel
   * - write beat 1
     - writes the upper half, then takes a tracker entry and a write queue entry
   * - stamp advance
     - closes one cycle of enqueues, which takes at most one entry per queue and one transfer per channel
   * - grant
     - picks one eligible head, spends a credit, frees the tracker entry, clears its column and puts the header in the open flit
   * - send header flit
     - sends the open flit when no data flit is owed
   * - send data flit
     - sends the line of the oldest owed write and frees the pool line
   * - credit return
     - the link returns one credit of a kind for a header it has received
   * - raise quiesce
     - sets QUIESCE, in any state
   * - raise quiesce, transfers taken
     - sets QUIESCE and puts one or two transfers of one channel in its port and skid registers, where they are accepted
   * - taken transfer enters
     - moves the oldest transfer waiting at the pins on as a read, a fence or a write beat 0 would
   * - clear quiesce
     - clears QUIESCE, in any state
   * - read IDLE
     - power management reads IDLE as 1

QUIESCE is the core's copy and acts at once, so a step is taken either before or after it. While it is set, the read, fence and write beat 0 rules are closed, and a channel holding a write's beat 0 still takes its beat 1. Everything already accepted goes on as usual. IDLE is the specification's condition at the model's level: QUIESCE set, no channel ready, no held write, nothing waiting at the pins, every queue empty, and no open or owed flit.

The port and skid registers appear only while QUIESCE is set. They hold the transfers taken at the pins before it took effect, such as one offered in the cycle in which the core's copy becomes 1, with at most two per channel and one behind a held write, and the two registers never hold a write's beat 0 ahead of another request. Outside quiesce a transfer waiting at the pins is no different from one not yet offered, so the clear hands such transfers back to the channel, which may offer them again. This keeps the open states as they were.

The arbiter follows the specification: a head is eligible when its tracker row is zero, a credit of its kind is available and the open flit has a free slot. A starved head (passed-over count at least STARVE_BOUND) with the largest count wins, otherwise the oldest stamp wins. The age hold-off holds every transfer that writes a class queue while the counter is HOLD_OFF or more ahead of the oldest queued stamp.

The link is the checker. It keeps the order in which each channel sent its requests and the data flits it still expects. A header that arrives when the link expects a data flit, a data flit it does not expect, a grant of a free tracker entry and a beat 1 whose pool line has been taken are errors.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - every allocated pool line is referenced by exactly one request (held header, queue entry, open flit or owed data flit), a free line by none, and every valid tracker entry by exactly one queue entry
   * - data
     - each data flit carries both beats of the write whose header it follows, in header order
   * - order
     - no header reaches the link while an older request of its channel that it conflicts with (same line and a write, or a fence) is unsent
   * - age
     - every queued stamp is less than half the counter range behind the counter, so all comparisons are exact
   * - starvation
     - no passed-over count exceeds STARVE_BOUND plus the number of queues less one
   * - credits
     - credits held, credits in return and granted unsent headers add up to the link's credits of each kind
   * - half-taken write
     - a channel holding a write's beat 0 still takes its beat 1 while QUIESCE is set
   * - IDLE complete
     - when IDLE is 1, no request is held, waiting at the pins, unsent or owed a data flit, and every tracker entry and pool line is free
   * - IDLE holds
     - once IDLE has been read, no transfer is taken and IDLE stays 1 until QUIESCE is cleared
   * - drain to IDLE
     - from every state with QUIESCE set, with credits returned and the link taking flits, every run reaches IDLE

The drain check replaces the drain mode of release 1.1, since QUIESCE can be raised in any state and then leaves the channels silent apart from beat 1 and the transfers waiting at the pins. Every rule but the clear then moves a request or a credit forward, so each run ends. A state with QUIESCE set, short of IDLE, in which none of these rules can fire is a deadlock. The check is written as an invariant over the guards of those rules, because the clear can always fire and the checker's own deadlock search would never see such a state. Because QUIESCE can be raised in any state with nothing waiting at the pins, this check covers the old one, that every request reaches the link from every state.

Three cover properties must each be reached, or the run fails: IDLE read, a write half taken while QUIESCE is set, and two transfers waiting at the pins (in the run that has them).

The model is run at three sizes. Counts are per kind and per channel where that applies.

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - tracker
     - queues
     - queue depth
     - pool lines
     - slots
     - credits
     - ids
     - stamps, hold-off
     - STARVE_BOUND
     - taken at the pins
   * - message_two_channels
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 1
     - 4
     - 8, 3
     - 1
     - 0
   * - message_one_channel
     - 1
     - 3
     - 2
     - 3
     - 3
     - 2
     - 2
     - 5
     - 8, 3
     - 1
     - 2
   * - message_four_queues
     - 1
     - 3
     - 4
     - 1
     - 2
     - 2
     - 2
     - 4
     - 16, 7
     - 1
     - 0

The stamps are scaled down from 4,096 and 2,040. With a hold-off of 3, the hold-off stops a run of passed-over grants before the starvation bound is reached, so the four-queue run uses 16 stamps and a hold-off of 7. Transfers waiting at the pins are modeled only in the one-channel run, which they take from 195,107 to 508,359 states. One waiting transfer in the two-channel run gave no result within 300 s, with 7.6 million states explored and a million more still queued.

Pipeline model
--------------

The model is ``protocol/pipeline.m``. One rule is one clock cycle of channel 0, with these inputs: the transfer offered at the pins, whether ``u_enq`` gives the port register its resources, and which head, if any, the arbiter grants. Other channels appear only through these inputs. The arbiter may grant any eligible head or none, which covers oldest-first, the starvation rule, missing credits and a full packer.

.. list-table::
   :header-rows: 1

   * - edge
     - registers written
   * - 0
     - port register, or the skid register when the port register is held
   * - 1
     - tracker row, entry valid bit and class queue entry of a read, a fence or a beat 1
   * - 2, 3
     - queue read and head buffer, modeled as two edges of delay
   * - 4
     - grant, which frees the entry and clears its column
   * - 5
     - in the late-release run, the release from the grant register, which frees the entry and clears its column

The plan does not say at which edge a grant clears its column, so the model is run both ways. In the ``pipeline`` run the entry leaves the tracker at the grant edge. In ``pipeline_release_late`` it leaves one edge later, driven from the grant register, and the new row then leaves out the entry being released. Between the two edges the granted entry is still valid and still orders younger entries.

``reqN_ready`` is the registered inverse of the skid register's valid bit. The header field of the port register loads only with a header, so a write enters the tracker with the header of its beat 0. Three lines fold onto two hashes, and each run picks the folding at its start, so false matches are covered.

The stalls are those of the plan: a full tracker, no room from ``u_enq`` (queue entry, pool line, age hold-off, another channel first) and a head that is not granted. The one bypass is the exclusion of the entry leaving the tracker from the row written in the same cycle. A freed entry can be taken from the next cycle on.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - order
     - no entry is granted while an older valid entry of its channel conflicts with it
   * - no stale dependence
     - after every edge, a set row bit points to a valid, older entry
   * - no missed dependence
     - after every edge, every valid older entry with a real conflict has its row bit set
   * - ownership
     - every queued entry holds a valid tracker entry, and every valid entry is queued or being released
   * - no entry waits forever
     - from every state, with no new transfers, room every cycle and the oldest eligible head granted, the channel is empty within 7 cycles (10 with the late release)

Both drain limits are tight, as limits of 6 and 9 fail. The late release costs a cycle for each entry in a chain of dependences, because a dependent entry becomes ready two cycles after the grant of the entry it waits on. Same-line requests of one channel are then granted at most every other cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - check time (s)
     - result
   * - message_two_channels
     - 2,492,218
     - 88
     - no error
   * - message_one_channel
     - 508,359
     - 36
     - no error
   * - message_four_queues
     - 2,052,455
     - 86
     - no error
   * - pipeline
     - 127,349
     - 19
     - no error
   * - pipeline_release_late
     - 318,113
     - 37
     - no error

Compiling the five checkers adds about 76 s, and the whole ``make model`` took 5 min 42 s on two threads. ``make model-faults`` took 6 min 10 s, most of it compiling, and its longest check was message_fault7 at 36 s. Every run stays under the five-minute limit.

Choices made in the models
--------------------------

The specification leaves these points open. The models take the reading below, and the specification should state it.

#. Entries enqueued in the same cycle into different queues share a stamp. On equal stamps the lowest queue number wins.
#. The age hold-off holds reads, fences and beat 1 transfers, which write a class queue. Beat 0 writes only the pool and is not held.
#. The grant edge and the edge one later are both allowed for the release (see the pipeline model above).
#. At the edge of a release, the column clear acts on the rows of entries that are already valid. The new row takes its computed value, which leaves out the entry being released. If the clear also reached the new row, that term would not be needed, but the RTL must do one or the other.
#. A tracker entry freed by a release is free from the next cycle on. Taking it in the same cycle needs a rule for the free and the allocation at one edge (see the tracker reuse case below).
#. The held write header is the port register's own header field. A header register loaded when a beat 0 is accepted at the pins is overwritten by the next write waiting in the skid register.
#. A fence is a read with the fence bit set. It spends a Req credit and goes to a read queue. A fenced write adds nothing to the order rules beyond what a fenced read and a plain write cover.
#. The passed-over count advances once for each grant of another head while the head is eligible. With one grant per cycle this is the same as counting cycles.
#. Stamps are stored relative to the oldest queued stamp. Every comparison uses only differences, so this changes no outcome and removes the counter's rotation from the state count.

What the models leave out
-------------------------

- Core and ring resets, the ring, ``crd_ready`` and credit overflow, and with them the quiesce rules under reset.
- The lags of QUIESCE and IDLE: the clk cycle before the channels act on the core's copy, the crossing of CTRL and the lag of STATUS. QUIESCE acts at once and IDLE is read at once.
- Transfers waiting at the pins in the two-channel and four-queue runs, and in more than one channel at a time.
- The rotating priority pointer of ``u_enq`` and its bound of three transfers. Any channel with room may go first in the message model, and ``u_enq`` is an input of the pipeline model.
- The flit output register, the pool read-out and the three-entry data buffer. The message model sends each flit in one step. A pool line stays owned until its data flit is sent, so the time of the read-out cannot change the data.
- False hash matches in the message model, where the hash is the line. The pipeline model covers them.
- Latency and throughput.
- Larger sizes. Two channels with two credits of each kind gave no result within 300 s and were cut to one credit of each kind. Two writes in one header flit are covered by the one-channel run, and four queues by the four-queue run.
- The drain check relies on every rule but the clear moving a request or a credit forward while QUIESCE is set, so that no run with QUIESCE set goes on forever.

Counterexamples
---------------

Each counterexample of release 1.1 became a directed test in ``tests/cases``. The first came from an early version of the pipeline model. The others come from the fault switches that ``make model-faults`` sets, one for each rule of the specification that the checks rest on. That target passes only when every fault is caught with its own error. The quiesce faults (message_fault8 to message_fault12) are covered by steps of the quiesce run of the release 1.2 testbench (``+test=quiesce`` in tb/iarb_tb.sv), named by their labels.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - what the trace showed
     - test
   * - pipeline, first version (now pipeline_fault4)
     - write header held in a register loaded at the pins
     - W1's beat 1 waited in the port register while W2's beat 0 entered the skid register. W1 entered the tracker with W2's line and lost its dependence on an older read of its own line.
     - protocol_held_header_skid.txt
   * - pipeline_fault1, pipeline_release_late_fault1
     - entry leaving the tracker kept in the new row
     - A read's row was written in the cycle its write left the tracker and kept a bit for the freed entry.
     - protocol_stale_row.txt
   * - pipeline_fault2
     - port register header loaded by every transfer (design review case DR-02)
     - A write whose beat 1 carried a read header entered the tracker as a read and missed its conflict with an older read.
     - protocol_beat1_header.txt
   * - pipeline_fault3
     - freed entry taken in the same cycle, with the free winning
     - With the tracker full, a read took the granted write's entry and was dropped from the tracker while still queued.
     - protocol_tracker_reuse.txt
   * - message_fault1
     - pool line freed with the header flit
     - The line was free while its data flit was still owed.
     - protocol_pool_line_free.txt
   * - message_fault2
     - fence left out of the conflict row
     - A fence reached the link ahead of an older write.
     - protocol_fence_order.txt
   * - message_fault3
     - no age hold-off
     - Queued stamps spread past half the counter range and compared the wrong way.
     - protocol_age_hold_off.txt
   * - message_fault4
     - grant leaves its column set
     - A fence behind a granted read was never ready, so the drain under QUIESCE stopped short of IDLE.
     - protocol_column_clear.txt
   * - message_fault5
     - header flit sent while a data flit is owed
     - The link got a header flit where it expected a write's data flit.
     - protocol_data_after_header.txt
   * - message_fault6
     - data flits sent from the last owed write
     - Two writes in one header flit had their data flits swapped.
     - protocol_data_flit_order.txt
   * - message_fault7
     - starved head chosen by lowest queue alone (design review case DR-04)
     - With STARVE_BOUND = 1 the two read queues took turns and the write head's passed-over count reached 5, past the bound of 4.
     - protocol_starvation_three_heads.txt
   * - message_fault8
     - QUIESCE stops beat 1 as well
     - A write's beat 0 was taken and QUIESCE was raised, after which the channel took nothing, so the write stayed half taken.
     - ``quiesce``: "quiesce between the transfers of a write", where each channel's beat 1, offered 0 to 80 cycles after QUIESCE took effect, must be taken within 200 cycles
   * - message_fault9
     - IDLE leaves out the port and skid registers
     - QUIESCE was raised with a read waiting at the pins, and IDLE was 1 while the read was accepted and unsent.
     - ``quiesce``: "beat 1 under quiesce", where STATUS is read back to back while a beat 1 passes the port register of an otherwise empty block, and IDLE must read 0 (see below)
   * - message_fault10
     - IDLE leaves out owed data flits
     - A write's header flit was sent with QUIESCE set, and IDLE was 1 while its data flit was owed and its pool line held.
     - ``quiesce``: "IDLE with only a data flit owed", where the link holds the data flit of a lone write and IDLE must read 0
   * - message_fault11
     - QUIESCE leaves beat 0 open, as the age hold-off does
     - With the block empty, QUIESCE was raised and IDLE read, and a write's beat 0 was then taken.
     - ``quiesce``: "ring reset during quiesce", the 40 cycles of traffic, half of it writes, offered after IDLE was read as 1 with the block empty, in which every reqN_ready must be 0 at every edge
   * - message_fault12
     - QUIESCE holds transfers already taken at the pins
     - A read taken at the pins as QUIESCE was raised never entered its queue, and with every credit returned IDLE was never reached.
     - ``quiesce``: "quiesce in traffic", rounds 0 and 1, where every accepted request must be sent within 3000 cycles of QUIESCE taking effect and IDLE must then read 1, and "read taken as QUIESCE takes effect", where the read must be sent once it has a credit
   * - pipeline_drain6, pipeline_release_late_drain9
     - drain limits of 6 and 9 cycles
     - A full tracker with the port and skid registers occupied needs 7 cycles to drain, or 10 with the late release.
     - none, they set the bounds

Each of these steps fails on a copy of the release 1.2 RTL with the fault put in, and passes on the RTL as it stands.

.. list-table::
   :header-rows: 1

   * - run
     - fault in the RTL copy
     - failures of the quiesce run
   * - message_fault8
     - ``reqN_ready`` held to 0 by QUIESCE on a half-taken write
     - beat 1 not taken within 200 cycles on any of the four channels, and in none of the 128 beat 1 trials
   * - message_fault9
     - port and skid registers left out of the channel's empty term
     - 19 STATUS reads with IDLE 1 in the beat 1 trials
   * - message_fault10
     - IDLE blind to the packer's data side (lines to read, data buffer, owed count, data flit in the flit register)
     - IDLE read as 1 in all 12 STATUS reads made with the data flit held, three on each channel
   * - message_fault11
     - channels left open under QUIESCE, which holds reads, fences and beat 1 at the enqueue stage as the age hold-off does, and the ready register not counted in the empty term while QUIESCE is set
     - ``reqN_ready`` 1 under QUIESCE in most steps, 10 times after IDLE was read in the ring reset step
   * - message_fault12
     - port register not emptied under QUIESCE unless it holds a beat 1
     - requests still open 3000 cycles after QUIESCE took effect in both traffic rounds, and 51 reads of the edge step not sent within 100 cycles of their credit

The read of message_fault9, taken in the clk cycle in which the core's copy of QUIESCE becomes 1, is what "read taken as QUIESCE takes effect" offers. The step aims at that cycle from the fall of ``reqN_ready`` in the trial before, takes the read there in 36 of its 64 trials, and fails if fewer than a quarter do. On the RTL fault the read leaves IDLE 1 for one clk cycle, but no STATUS read shows it, as the cycle and the status crossing's sampling edge are both fixed relative to the ``ring_clk`` edges and never coincide (no STATUS read showed it for any of the 300 reads taken at that edge in a run of 512 trials). The beat 1 trials time their transfer from the clk side and find the fault.

No run of the models as they stand found a fault in the specification, the quiesce rules of release 1.2 included.

Running the models
------------------

``make model`` builds and runs the five checks in ``build/protocol`` and stops at the first failure. ``make model-faults`` runs the fault switches. Each checker runs on two threads, and a check that gives no result within 300 s fails. Each checker's log, with its counterexample trace, stays beside it as ``build/protocol/NAME.log``. The search is shared between the threads, so the state count and trace of a fault run can differ from one run to the next. ``make model-setup`` installs rumur. Neither target runs in CI.
