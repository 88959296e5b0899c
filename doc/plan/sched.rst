Scheduler and header insertion
==============================

The egress unit (``dpe_egress``) takes the frames that the queue manager holds
and sends them to the slice's modulator port.
Its scheduler picks one frame at a time by deficit round robin within each
bonding group, serves the groups in turn, and sends each frame on a channel of
its group whose credit covers it.
Header insertion then reads the flow's DSID and sequence number from the flow
table, builds the 12-byte DOCSIS MAC header in front of the frame and shifts
the frame's words by 12 bytes.
The unit sends one word in every cycle while frames with credit are waiting.

.. list-table:: Egress submodules
   :header-rows: 1

   * - Module
     - Function
   * - ``dpe_scheduler``
     - Head lengths, bonding group state, decisions, channel choice, dequeues
   * - ``dpe_credit``
     - Channel credits, credit returns and ``mod_credit_init``
   * - ``dpe_flow_table``
     - Flow table in ``sram_256x64``, its sweep, slot windows and ring commands
   * - ``dpe_header_insert``
     - Frame headers, realignment and the registered modulator outputs
   * - ``dpe_crc16``
     - X.25 CRC-16 over a fixed number of bytes (the HCS)
   * - ``dpe_find_next``, ``dpe_find_first``
     - Round-robin search used for flows, groups and channels
   * - ``dpe_egress_regs``
     - Registers 0x0300 to 0x03FF and the frame and word counters

Ports
-----

The unit has the common ports of a unit (``clk``, ``reset``, ``scan_en``,
``ready``, ``init_done`` and the register port), the head, dequeue and read
ports of the queue manager given in the unit connections of the plan, and the
slice's modulator pins.
Every modulator output leaves a register, and every modulator input goes
straight to a register, because the pins have 500 ps of the period outside
the slice.

.. list-table:: What the unit expects of the queue manager
   :header-rows: 1

   * - Signal
     - Rule
   * - ``head_*``
     - One event for each frame that becomes the head of its flow's queue, and
       never a second one for a flow before that head is dequeued
   * - ``head_more``
     - Set with a head event only while another frame of the flow is queued
       behind that head
   * - ``more_*``
     - One event when a frame is queued behind a lone head that was announced
       with ``head_more`` clear
   * - ``probe_*``
     - The named flow's next head fetched without a dequeue, in the next free
       slot, so that the visit's first dequeue is a hit
   * - ``head_group``
     - Below ``BONDING_GROUPS``, because the front refuses larger groups
   * - ``deq_valid``
     - Names a flow only after its head was announced; held until ``deq_ready``
   * - ``rd_*``
     - Frames in dequeue order, with the words of one frame in consecutive
       cycles while ``rd_ready`` is high
   * - next head
     - Announced within eight cycles after the cycle in which the dequeue was
       taken when ``head_more`` was set, and in the cycle after it for a hit

The more bit tells a visit at its decision whether the flow's next head will
come, so a visit of a flow's last frame ends without waiting.
A frame queued in the cycles around the decision can leave the bit clear,
which ends the visit early and sends that frame in the flow's next visit, so
it costs fairness and never correctness.
A gap in a frame's words would leave a gap on the modulator port, which the
port does not allow.

Decisions
---------

A decision is made in one cycle (E) from registered state, at most once in
every four cycles, and commits the frame: its flow, its channel and its
credit.

.. list-table:: Timing of one decision, from the decision cycle E
   :header-rows: 1

   * - Cycle
     - Scheduler and credits
     - Flow table
   * - E
     - Choose the group and take its current flow, length and deficit
     -
   * - E+1
     - ``deq_valid`` high; choose the channel; the group's deficit less
       ``L`` for a frame that is not the visit's first
     - Read the flow's entry
   * - E+2
     - Take the blocks from the channel's credit
     - Register the read data
   * - E+3
     - Refresh each group's list of channels with credit
     - New sequence number and deficit; header fields to header insertion
   * - E+4
     - Next decision possible; the deficit of a visit's first frame to its
       group
     - Write the entry back

A decision waits while a ring command of the flow table is pending, while a
dequeue waits for ``deq_ready``, and while four frames are committed and have
not yet started on the port.
A flow's next frame can therefore be decided four cycles after its previous
one, or two cycles after its head is announced, whichever is later.
The unit registers ``head_*`` before any decision logic, which costs the
first of those two cycles.

Deficit round robin
-------------------

Each flow's announced head (its length, its group and a waiting bit) is kept
in an entry of its own, written straight from ``head_*``.
The group is the one that the head frame was admitted under, so a flow whose
group is changed under traffic is served by its old group until its first
frame of the new group becomes the head.
A group that is visiting the flow then sees no head of its own and ends the
visit as for an empty queue, and the new group finds the flow waiting.
Every bonding group visits its waiting flows in increasing flow number from
the flow it visited last, wrapping at 255.
A visit adds the flow's quantum to its stored deficit and sends the head frame
at once, which the quantum always covers because it is at least 2,000 bytes.
Each frame takes its length ``L`` in bytes from the deficit.
The visit goes on to the flow's next frame while the deficit covers it.

A visit ends in one of two ways:

* the flow's next head is announced and is longer than the deficit, which the
  flow keeps for its next visit
* the frame just decided was the flow's last (its more bit clear), or the
  flow's head was admitted under another group, whether or not another flow
  of the group is waiting; the visit ends one cycle after that decision

A visit that ends by the second rule leaves the flow with deficit 0, and so
does a visit that starts again in place (below).
The group holds the clear until the flow table has two free cycles, slots 1
and 2 of a decision window or an idle table, where it holds off a decision by
one cycle.
A clear of the flow whose frame is in the window makes that frame's
write-back store 0, and a decision of the flow while its clear waits cancels
the clear and starts the visit from the quantum alone.
A deficit kept by the first rule is shorter than the next frame, so the entry
stores at most 1,999 bytes.
A flow left with quantum 0, as after a reset, still sends one frame on each
visit, and its deficit stays 0.

A flow's deficit within a visit is held in its group's register.
The first frame of a visit takes it from the flow table four cycles after the
decision, and a decision in that cycle compares the next head with it as it
arrives, so the visit's second frame can follow the first after four cycles.
Every later frame subtracts its own length in the cycle after its decision, so
the flow's next frame never waits for the table.
The stored deficit is used only at the start of a visit.
A head that arrives is compared with the deficit in the cycle in which it
arrives, so a visit that ends hands over at once.

One search, shared by the groups, finds each group's next flow ahead of time
and reads its head length, so that a visit that ends hands over to the next
flow in the same cycle.
A head of another flow of the group that arrives later, and lies after the
visited flow and before the flow found, takes the found flow's place in the
cycle after it is registered, and a search during which such a head arrives
is made again, so no waiting flow is passed over.
When the only flow waiting is the visited flow itself, the visit starts again
in place with a new quantum and no kept deficit, and the search is redone as soon as another flow
of the group announces a head.
The groups that can send are served in round-robin order, starting after the
group served last.
When a visit starts, the scheduler names the flow on ``probe_*``, so that
its first dequeue finds the next head already fetched.
A group can send when its current flow's head is announced, its deficit covers
the head or the visit has just started, and a channel of its set has the
blocks.

Channels and credits
--------------------

A frame of ``L`` bytes needs ``ceil((L + 12)/64)`` blocks.
The group's channel set is programmed from the ring.
Among the channels of the set whose credit covers the frame, the scheduler
takes the first one after the channel that the group used last, in increasing
channel number and wrapping after 33.
Frames of one group are therefore spread across its channels.
A change of a channel set applies to decisions from the second cycle after
the register write.

Each channel's credit is a 12-bit count of 64-byte blocks.
A return adds ``mod_credit_blocks`` to its channel two cycles after it is at
the pins and saturates at 4,095.
A decision takes the blocks two cycles after cycle E.
A return and a decision on one channel in one cycle both apply.

After reset every credit is zero.
When ``ready`` rises at the end of the slice's initialization sweep, the unit
pulses ``mod_credit_init`` for one cycle.
Returns at the pins in that cycle, before it and in the 16 cycles after it
are ignored, and every return from the 17th cycle after the pulse on is
counted.
A five-bit counter, loaded by the pulse, holds off the count.
The quiet period lets the modulator's registers empty of ordinary returns
that it decided before it saw the pulse, which its free space report
includes again.
A return for a channel above 33 is ignored.

Flow table
----------

The flow table is one ``sram_256x64``, one entry for each flow of the slice.

.. list-table:: Flow table entry
   :header-rows: 1

   * - Bits
     - Field
     - Owner
   * - ``[19:0]``
     - DSID
     - ring
   * - ``[35:20]``
     - Packet sequence number, of the flow's next frame
     - datapath (ring with command 3)
   * - ``[49:36]``
     - Quantum in bytes, 2,000 to 16,383
     - ring
   * - ``[60:50]``
     - Deficit in bytes, at most 1,999
     - datapath
   * - ``[63:61]``
     - Zero
     -

The table runs one operation in each window of four cycles: the read in the
window's first cycle and the write-back in its last.
A window belongs to the dequeue of one decision or to one ring command.
A pending ring command takes the next free window, and the scheduler makes no
decision in that window.
One ring access takes more than ten cycles of ``ring_clk``, which is over
25 windows, so ring commands take at most one window in 25.
The port needs a decision only every six cycles, the length of a frame of
minimum size, so the lost window does not show at the port.

.. list-table:: Slot table of the flow table
   :header-rows: 1

   * - Slot
     - Dequeue window
     - Ring window
     - Sweep
   * - 0
     - Read the entry
     - Read the entry
     - Write zero
   * - 1
     - Register the read data
     - Register the read data
     - Write zero
   * - 2
     - New sequence number and deficit
     - Merge the written fields
     - Write zero
   * - 3
     - Write the entry
     - Write the entry (commands 2 and 3)
     - Write zero

Windows never overlap, so a read always sees the write of the window before
it, and two operations never meet on one address within a window.
The write-back keeps the fields that it does not own exactly as it read them.
A ring write between two frames of one flow applies from the second frame on,
with the sequence number going on from the first.
A ring read returns the entry after every decision made before its window.
The sweep writes all 256 entries to zero in the 256 cycles after reset, and
``init_done`` rises when it ends.

Header insertion
----------------

The header of each frame is built three cycles after its decision from the
flow table's read and the announced length, and waits with its channel in a
four-entry queue.
Header insertion starts the frame's first word when the header is ready and
the frame's first word is waiting on ``rd_*``.
The header's bytes are those of the modulator header table in the interface
chapter, with LEN equal to ``L + 6``.
Each later output word carries the upper four bytes of the previous input word
in its bytes 0 to 3 and the lower four of the current one in bytes 4 to 7.
A frame whose last input word holds 5 to 8 bytes ends with one more output
word, which carries only those upper bytes.
``mod_last_bytes`` is ``(L + 12) mod 8``, with 0 meaning 8.

.. list-table:: Output words of a frame of ``L`` bytes
   :header-rows: 1

   * - Word
     - Bytes 0 to 3
     - Bytes 4 to 7
   * - 0
     - FC, MAC_PARM, LEN
     - 0x95, DSID
   * - 1
     - Sequence number, HCS
     - Frame bytes 0 to 3
   * - ``k`` from 2
     - Frame bytes ``8k - 12`` to ``8k - 9``
     - Frame bytes ``8k - 8`` to ``8k - 5``

The HCS is computed over bytes 0 to 9 in one cycle from the registered header
fields.

Sizes
-----

The head entries of the 256 flows (16 bits each, behind one clock gate per
flow) and the 34 credits do not depend on the number of groups.
Each bonding group adds its current and next flow with their lengths, its
deficit, its 34-bit channel set, the list of its channels with credit and
their comparators, which is about 1,000 cells.
The flow search is shared by the groups, because a group needs a new next
flow at most once per decision.

.. list-table:: Cells of ``dpe_egress`` at synthesis, slow corner, 1,111 ps
   :header-rows: 1

   * - ``BONDING_GROUPS``
     - Cells
     - Registers
   * - 4
     - 21,587
     - 6,322
   * - 8
     - 25,526
     - 6,954
   * - 16
     - 33,373
     - 8,218

Synthesis estimates that every value meets 1,111 ps once the layout has
buffered the flow entries' wide fanout (``head_*`` drives 257 pins).
Before that buffering the worst path, the flow search into ``found_flow``,
is 53 ps (8 groups) to 89 ps (4 groups) short.

Verification
------------

The unit testbench in ``tests/unit/egress`` drives the unit alone, with a model
of the queue manager (dequeues start in slot 1 of its window, and the next head
follows one cycle later for the flow dequeued last and five cycles later for
any other) and a model of the modulator.
It checks the HCS against the X.25 check value 0x906E, every header field and
payload byte on the port, the channel sets, the credits and the sequence
numbers, and it prints the egress words per cycle of each run, which must be
exactly 1.0.
A run is measured from the first frame that starts with another frame already
announced or dequeued behind it, because the second frame of a burst can come
late from the queue manager's own latency.

The modulator model tests both edges of the credit restart.
If ``mod_credit_init`` is high in cycle P, the model puts a stale return of
200 blocks on the pins in every cycle up to P + 16, and then the free space of
each channel, one channel a cycle from channel 0 in cycle P + 17.
The stale return of cycle P + 16 is for channel 0 as well.
Every channel's credit must then read exactly its free space, which fails if
the unit counts the return of cycle P + 16 or drops the one of cycle P + 17.

Every run also checks the order in which each group visits its flows.
The testbench takes the start of a visit from the scheduler's ``handover``
and ``restart`` signals, because a visit can start long before its first
frame is decided.
A visit that starts in cycle X must go to the group's first flow after the
flow it visited last, in increasing flow number and wrapping at 255, among
the group's flows whose head was on ``head_*`` in cycle X - 2 or earlier and
has not been decided since.
The flow visited last counts only when no other flow does, and its head counts
from cycle X - 1, because a head of the visited flow is compared as it
arrives.
After reset, flow 0 counts as the flow visited last.
The two cycles are the register at the ``head_*`` inputs and the register that
holds each group's next flow: a head must reach that register, through the
search or in place of a later flow that the search found, one cycle after it
is registered.
A directed run places a head of flow 120 in each cycle of a visit of flow 100
while flow 140 is the next flow found, and the unit must take flow 120 when
its head came two cycles before the visit ended and flow 140 when it came one
cycle before.

Decision timing is checked at the start of a visit, where the deficit comes
from the flow table.
A visit's second frame must be decided four cycles after its first, or two
cycles after its head is announced, whichever is later, as stated under
Decisions.
A directed run starts such visits of flow 7 at each of the four phases of the
queue manager model's window.

The workload run spreads 48 flows over the flow numbers and the four groups,
with quanta from 2,000 to 7,999 bytes, and queues three frames of 32 to 2,000
bytes on each.
It then adds bursts of one to four frames to random flows at about 105% of
the port's rate for 40,000 cycles, so that flows run empty and announce heads
in the middle of other flows' visits.
About 200 visits are checked in it, and the seed is set with ``+seed=N``.
