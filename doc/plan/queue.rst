Queue manager
=============

The queue manager (``dpe_queue``) stores the words of admitted frames in the
slice's packet buffer, keeps one queue of frames for each of the 256 flows,
tells the scheduler which frame heads each queue, and reads dequeued frames
out to header insertion.
The buffer is 256 cells of 32 bytes, spread over four banks.
Each frame takes ``ceil(L/32)`` cells, found in a free map when its words
arrive and returned to it as they are read.
Two small memories hold the lists: a link memory with one entry per cell and
a flow table with one entry per flow.

.. list-table:: Queue manager modules
   :header-rows: 1

   * - Module
     - Function
   * - ``dpe_queue``
     - Connects the units below
   * - ``dpe_queue_write``
     - Enqueue port, per-bank staging registers, cell chaining, link writes,
       enqueue requests
   * - ``dpe_queue_alloc``
     - Free map, two-stage find-first, prefetched free cells, free count
   * - ``dpe_queue_banks``
     - Four ``sram_256x64`` banks, per-cycle arbitration, read data select
   * - ``dpe_queue_lists``
     - Flow table (``sram_256x34``) and link memory (``sram_256x32``), their
       slot tables and sweep, enqueue and dequeue, successor register, head
       events
   * - ``dpe_queue_read``
     - Dequeued frames, link walk, bank reads, output buffer, cell release
   * - ``dpe_queue_fifo``
     - Small first-in first-out buffer in flops, used for the buffers above
   * - ``dpe_queue_regs``
     - Registers 0x0200 to 0x02FF, counters and their snapshot copies

Buffer banks
------------

Word ``i`` of a cell is at address ``c`` (the cell number) of one of the four
banks, and the words of all frames rotate through the banks in the order they
arrive.
The writer keeps a two-bit bank count that steps with every word it takes, so
word ``i`` of a frame that starts at bank ``s`` lies in bank ``(s + i) mod 4``
and every cell of that frame starts at bank ``s``.
The start bank goes with the frame's descriptor (below), so the reader can
find each word.

Every bank is arbitrated in every cycle, and the reader goes first.
A word taken on ``enq_*`` is registered in the staging register of its own
bank, one register of 72 bits (data and cell) for each bank.
In each cycle every bank that the reader leaves alone writes its staged word,
so the writer can write two or three banks in one cycle after the reader has
held it back.

The staging registers never overflow, and neither direction ever waits for
the other:

* A word staged in cycle ``t`` is written in one of the cycles ``t + 1`` to
  ``t + 3``.
  The reader reads one bank per cycle, in bank order within a frame, and
  jumps to another bank only at the start of a frame.
  Frames are at least four words long, so three consecutive reads contain at
  most one jump and touch any one bank at most twice, which leaves a free
  cycle for it.
* The next word for the same bank is the fourth word after, so it arrives in
  cycle ``t + 4`` or later and finds the register empty.
* The reader therefore reads one word in every cycle in which it has a word
  and room at its output, and the writer takes one word in every cycle in
  which it has a free cell, for every frame length and every pattern of gaps
  on either side.

The bank read data is unknown outside a read, so ``dpe_queue_banks`` keeps
the bank of each read for one cycle and selects that bank's data into the
reader's register.
Every macro's ``ce`` is held low while ``scan_en`` is high, so that scan
shifting never writes the memories.

Cells and the free map
----------------------

``dpe_queue_alloc`` keeps a flop for each cell, 1 when the cell is free.
The find-first is split in two cycles.
The first registers, for each group of 16 cells, whether one is free and the
index of the lowest.
The second takes the lowest group that has one, clears that cell's flop and
pushes the cell, one cycle later, into a prefetch buffer of four cells.
A group just taken from counts as empty in the next cycle, because its
registered index still names the cell taken.
The allocator thus finds one cell per cycle, or one every second cycle when
only one group has free cells, against the writer's need of at most two cells
per five cycles (back-to-back 33-byte frames).

The writer takes a cell from the prefetch buffer at the first word of a frame
and at every fourth word after it.
``enq_ready`` comes from a flop.
It is low while the next word needs a new cell and the prefetch buffer will
be empty, and while ``reset`` is asserted and until ``ready`` rises.
A word that fits in the current cell is always taken, because the last
admitted frame of a full buffer could otherwise never finish.
Allocation never fails for an admitted frame.
The front admits a frame only when its own free count covers the frame's
cells, and it counts cells as free again only on ``rel_valid``.
``rel_valid`` leaves one cycle after the frame's last cell is back in the map,
so every cell that the front counts as free is in the map, in the prefetch
buffer or at most three cycles from it.
A word can therefore wait for a cell for at most a few cycles, and only when
the pool has just run dry.

Frame lists
-----------

A flow's queue is a chain of frames, and each frame is a chain of cells.
A frame is described by a descriptor of 31 bits:

.. list-table:: Frame descriptor
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - first
     - 8
     - First cell
   * - aux
     - 8
     - Last cell when the frame has two or more cells; for a one-cell frame
       (32 bytes), the start bank in bits ``[1:0]``
   * - bytes
     - 11
     - Frame length in bytes
   * - group
     - 4
     - Bonding group, as given on ``enq_group``

The link entry of a frame's last cell holds the descriptor of the next frame
of the same flow, written when that frame is enqueued.
A last cell holds nothing else, so the entry is written whole and never read
back first.
Only a frame of two or more cells needs the start bank and the inner links,
and these go in the link entries of its other cells.

.. list-table:: Link memory entry (``sram_256x32``), by the cell's place in
   its frame
   :header-rows: 1

   * - Cell
     - Bits
     - Field
     - Written
   * - first of two or more
     - ``[7:0]``, ``[9:8]``, ``[20:10]``
     - second cell, start bank, frame length in bytes
     - by the writer, when the second cell is taken
   * - middle
     - ``[7:0]``
     - next cell
     - by the writer, when the next cell is taken
   * - last, or the only one
     - ``[7:0]``, ``[15:8]``, ``[26:16]``, ``[30:27]``
     - next frame's first, aux, bytes, group
     - by an enqueue to the flow, when the next frame arrives

Bits not listed are written 0 and never used.

.. list-table:: Flow table entry (``sram_256x34``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Head frame's first cell
   * - ``[15:8]``
     - Head frame's aux field
   * - ``[19:16]``
     - Head frame's group
   * - ``[20]``
     - Head frame has one cell
   * - ``[28:21]``
     - Tail frame's last cell
   * - ``[29]``
     - Queue not empty
   * - ``[33:30]``
     - 0

No frame count is kept.
The head frame is the only frame exactly when its last cell is the tail's
last cell, and that is all that the queue needs to know.
An entry of all zeros is an empty queue, which is what the sweep writes.

Slot tables
-----------

A free-running two-bit count divides time into windows of four cycles, with
slots 0 to 3.
The flow table and the link memory are single-port, so each access has its
slot.

.. list-table:: Flow table slots
   :header-rows: 1

   * - Slot
     - Access
   * - 0
     - Enqueue: read the flow's entry
   * - 1
     - Dequeue: read the flow's entry
   * - 2
     - Enqueue: write the entry back
   * - 3
     - Dequeue of the window before: write the entry back

.. list-table:: Link memory slots
   :header-rows: 1

   * - Slot
     - Owner
     - Otherwise
   * - 0
     - Writer's link write
     - Link walk of the reader
   * - 1
     - Successor fetch of a dequeue that missed (below)
     - Writer, then link walk
   * - 2
     - Enqueue: write the descriptor into the tail's last cell
     - Writer, then link walk
   * - 3
     - Dequeue: read the next frame's descriptor
     - Writer, then link walk

The writer asks for a link write at most once in four cycles and always gets
one within three.
The link walk takes any slot left, so it reads up to one link every two
cycles and keeps ahead of the reader, which needs one every four cycles.
A slot kept for an enqueue or a dequeue is used even when the operation
turns out to need no link, as a read whose data nobody takes, so that the
memory's enable comes from registers alone.
During the sweep both memories are written in every cycle and nothing else
has a slot.

Two accesses to one address meet only in these cases, with these outcomes:

* An enqueue writes a descriptor into a last cell in slot 2, and a dequeue
  of the same window reads that cell in slot 3, so the dequeue sees the new
  descriptor.
* The reader and the writer never reach the same cell in a bank, because a
  cell is read only after all its words are written, and written again only
  after it has been read, released and found by the allocator.
* The walk reads only cells of dequeued frames, and the writer writes only
  cells of frames still arriving, so they never meet.

Enqueue and dequeue can meet on one flow in many ways, so the rule is simple.
The operations of a flow take effect in the order enqueue of window ``k``,
dequeue of window ``k``, enqueue of window ``k + 1``.
An operation that reads the table before an earlier one of the same flow has
written its result takes that result instead of the read data, field by field
as a whole entry.
This is the only case in which two accesses meet on one address, and the
later operation always wins because it has already applied the earlier one.
Two dequeues of one flow never meet this way, because the scheduler can ask
for a flow's next frame only after its head event, which comes after the
dequeue's table read.

Enqueue
-------

When a frame's last word arrives, the writer hands its descriptor to the
enqueue register, which waits for slot 0.
Frames are at least four words long, so one register is enough.

.. list-table:: Timing of an enqueue, from the window's slot 0
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Read the flow's entry
   * - 2
     - Empty queue: the frame becomes head and tail, head event.
       Otherwise: write the frame's descriptor into the tail's last cell,
       and the frame becomes the tail; behind a lone head, write the frame
       into the successor register.
       Write the entry back.
   * - 3
     - ``head_valid`` for a frame that became head

The frame's words are all in the banks three cycles after the last one
arrives, before the enqueue's slot 0 can have passed, so the reader never
sees a word that is still staged.

Dequeue
-------

A dequeue is taken in any cycle in which ``deq_ready`` is high, and starts in
slot 1.
``deq_ready`` is high unless a dequeue is waiting for its slot or running,
the reader's buffer of dequeued frames is full, a successor arrives in the
cycle (slot 0 after a hit), or ``reset`` is asserted and ``ready`` has not
risen.
A dequeue taken in slot 1 starts in that cycle, and any other waits in a
register for the next slot 1.

To announce the next head, the dequeue needs the head's successor, which lies
in the link entry of the head's last cell.
The successor register names one flow and holds the descriptor of the frame
after that flow's head.
Every write to it is true when it is made, and the two events that change a
head's successor clear or rewrite it:

* An enqueue behind a lone head writes the new frame into it, for any flow,
  except that while it names the flow last probed at a visit's start, an
  enqueue of another flow leaves it as it is, since that enqueue does not
  change the probed flow's successor.
* A dequeue of the named flow clears it when taken, and a miss of that flow
  clears it again when the new head is known.
* A hit reads the new head's last cell and writes the frame after it, when
  there is one.
  A miss does the same only when the flow was also the one dequeued before.

A dequeue of the named flow (a hit) announces the new head in the cycle
after it is taken, so one flow can be dequeued once per window whatever the
scheduler's delay up to three cycles.
Any other dequeue (a miss) reads the link entry first.

When the scheduler starts a visit, it names the flow on ``probe_valid`` and
``probe_flow``.
In the next slot 1 that no dequeue takes, the manager reads the flow's entry
and fetches its head's successor into the successor register as a hit does,
without a dequeue, so the visit's first dequeue is a hit.
A dequeue that comes first keeps the slot, and the visit's first dequeue is
then a miss.

Every head event carries ``head_more``, set when another frame of the flow is
queued behind the head.
A miss takes it from the link read, a hit from a bit kept with the successor
register, and an enqueue into an empty queue clears it.
An enqueue behind a lone head reports its flow on ``more_valid`` and
``more_flow`` in slot 3, since that head was announced with the bit clear.

.. list-table:: Timing of a dequeue that starts in slot 1 of a window
   :header-rows: 1

   * - Cycle
     - Hit
     - Miss
   * - 1
     - Read the flow's entry
     - Read the flow's entry
   * - 2
     - ``head_valid`` for the new head
     -
   * - 3
     - Head frame to the reader; read the new head's last cell
     - Head frame to the reader; read the head's last cell
   * - 5
     - Successor of the new head to the successor register
     - New head known; after a dequeue of the same flow, read its last cell
   * - 6
     -
     - ``head_valid`` for the new head
   * - 7
     - Write the entry back
     - Write the entry back; successor of the new head to the successor
       register after a dequeue of the same flow

A dequeue that empties the queue writes the entry with the queue bit clear
and makes no head event.
Misses fetch the next successor only for a flow dequeued twice in a row, so
that mixed traffic leaves the link memory's slots to the walk.

Head events leave from one register.
A miss announces in slot 2 and an enqueue in slot 3.
A hit that is taken in a cycle that one of these uses, or while another hit
waits, waits one or two cycles in a register of its own.

Read path
---------

``dpe_queue_read`` takes each dequeued frame from a four-entry buffer.
A one-cell frame needs no link.
For a longer frame the walk reads the first cell's entry (second cell, start
bank, length), then the middle cells' entries, and takes the last cell from
the descriptor.
The walk uses link data in the cycle it arrives, so with free slots it finds
a cell every two cycles.
The cells go into an eight-entry buffer, from which the reader reads the
banks, one word per cycle, while its four-word output buffer has room.
The reader starts a frame only when the frame's last cell, or three of its
cells, are in the buffer, so that the walk stays ahead and the frame's words
leave without a gap.
The buffer holds two frames of four cells, because the walk of the next frame
must not wait on the buffer.
With four entries, a four-cell frame whose last cell holds one word filled the
buffer, the walk of the next frame stopped behind it, and its link read then
waited on busy slots, so the next frame was short of three cells when the
reader finished and the modulator port lost a cycle.

A cell goes back into the free map in the cycle after the read of its last
word.
A new frame can write it only after the allocator, prefetch buffer and
staging have passed, several cycles later.
``rel_valid`` follows the frame's last cell into the map by one cycle, with
the group from the descriptor and ``rel_cells`` = ``ceil(L/32)``.

``rd_start`` and ``rd_bytes`` come with a frame's first word and ``rd_end``
with its last.
The words of a frame leave in consecutive cycles while ``rd_ready`` is high,
once its first word is out.

Reset and initialization
------------------------

``reset`` empties every buffer and register, sets every cell free and starts
the sweep, which writes zero to all 256 entries of the flow table and the
link memory in 256 cycles.
``init_done`` rises when the sweep ends.
Until ``ready`` rises ``enq_ready`` and ``deq_ready`` are low, and no head,
release or read word is sent.

Verification
------------

The unit test in ``tests/unit/queue`` drives the queue manager alone in
Verilator (``make test`` there).
A model of the front sends frames in order, starting each only when its
cells are free as admission does, and a model of the scheduler takes head
events and dequeues one announced head per four cycles, keeping to the flow
it dequeued last while it has a head.
The test checks every word, start, end and length on ``rd_*`` against a
reference queue per flow, every head event and release against the frame it
names, that no staging register is overwritten, that a frame's words leave
without a gap, that no port is active in reset, that every cell is taken
from the free pool and released once for each use, and at the end that all
256 cells are free again.

Each run first fills the queues while the scheduler waits, then measures both
directions over the same cycles.
Words in are counted over the cycles in which the front offers a word, and
words out over the cycles in which words of frames complete for 40 cycles or
more wait to be read.
Runs with gaps leave the front idle in a random quarter of the cycles.

.. list-table:: Words per cycle measured by the unit test
   :header-rows: 1

   * - Frames
     - Flows
     - Gaps
     - In
     - Out
   * - 32 bytes
     - one
     - no
     - 1.000
     - 1.000
   * - 33 bytes
     - one
     - no
     - 1.000
     - 1.000
   * - 33 bytes
     - 16
     - no
     - 1.000
     - 1.000
   * - 33 bytes
     - one
     - yes
     - 1.000
     - 1.000
   * - 40 bytes
     - one
     - no
     - 1.000
     - 1.000
   * - 40 bytes
     - 16
     - yes
     - 1.000
     - 1.000
   * - 68 bytes
     - one
     - no
     - 1.000
     - 1.000
   * - 68 bytes
     - 16
     - no and yes
     - 1.000
     - 1.000
   * - 2,000 bytes
     - one
     - no
     - 1.000
     - 1.000
   * - 2,000 bytes
     - 4
     - yes
     - 1.000
     - 1.000
   * - 32 to 2,000 bytes
     - 16
     - no and yes
     - 1.000
     - 1.000
   * - 33, 40 and 68 bytes, deep queue
     - one
     - no
     - 1.000
     - 1.000

The scheduler model raises ``deq_valid`` three cycles after a head event,
as the slice's scheduler does, and one flow of 32-byte frames is dequeued
once per window from its first frame on.
The slice's own testbench, run with this queue manager, passes its length,
back-to-back, workload, reset, ring and starvation runs with 1.0 words per
cycle in and out.
A run that fills all 256 cells with no dequeue and then drains them checks
that the last frame of a full buffer finishes.
A last run over three flows with random gaps, random ``rd_ready`` (70%) and
random decisions checks the same rules without measuring.
Ten runs check the reader across frames with header insertion's timing on
``rd_*``: a header cycle that starts a frame only once its first word waits,
and a tail cycle after a length of 0 or 5 to 7 mod 8.
One flow of 100-byte frames (cells of 4, 4, 4 and 1 words, with a 101-byte
frame in every 24) is dequeued from a backlog while ingress goes on at full
rate, first by the scheduler model, then with each dequeue 0 to 7 cycles
after the reader takes a frame from its buffer, and last with a 100-byte
frame before each of 96, 68, 33, 128, 65 and 40 bytes.
A complete frame dequeued 24 cycles before must start in the cycle after the
header.
The check failed (frame 5809 of 100 bytes) on a copy of the reader whose
start also waits for an empty output buffer.
The reader of commit ``7adf99e``, with four entries, passes these runs too,
so they do not reach the fault.
In a trace of the slice's ``lengths`` run on that reader the successor
register was never valid, each dequeue of the flow took slot 1 for the next
frame's descriptor, and with the writer's link writes in slots 0 and 2 the
walk waited a whole window.
In a trace of the steady run here slot 1 was never taken.

A directed sweep covers the dequeue of a flow's head while the flow's next
frame arrives.
It runs after the other runs, or alone with ``make sweep`` (the plusarg
``+test=enq_deq_sweep``).
The flow holds one frame, or two in the three-frame case, and its head is
dequeued in each of the four slots while the last word of its next frame is
taken from 16 cycles before to 16 cycles after the dequeue.
These 132 steps start the enqueue from four windows before the dequeue's
window to five after it, with 16 steps in each window from three before to
three after.
The head and the new frame are each 32 bytes (one cell) or 68 bytes (three
cells), and the dequeue before the swept one is of another flow, a miss of
the same flow or a hit of the same flow, so the swept dequeue takes both the
successor register and the link read.
Another flow keeps a frame queued throughout, and cells are reused from step
to step, so a stale link would name a real frame.
The queues are drained after each step, and the checks above apply to every
frame, head event and cell.
A step also fails when its dequeue or last word misses its cycle.

.. list-table:: Swept dequeues for each of the four length pairs, 132 steps
   :header-rows: 1

   * - Frames held
     - Dequeue before
     - Hits
     - Misses
     - Failed steps
   * - one
     - another flow
     - 46
     - 86
     - 0
   * - one
     - miss of the flow
     - 36
     - 96
     - 0
   * - one
     - hit of the flow
     - 46
     - 86
     - 0
   * - two
     - another flow
     - 0
     - 132
     - 0
   * - two
     - miss of the flow
     - 0
     - 132
     - 0
   * - two
     - hit of the flow
     - 132
     - 0
     - 0

All 3,168 steps pass in about 5 seconds.
With one frame held, a hit comes from a new frame enqueued behind the lone
head before the dequeue is taken.

``make mutants`` breaks five rules in copies of the RTL (the same-flow merge
of the flow table, the reader's priority on the banks, the successor update
by an enqueue, taking words into the current cell, and an enqueue's merge of
the dequeue of the window before), and the test fails on each.
Run alone, the sweep fails on the last of these in 640 steps, which are
exactly the steps in which an enqueue takes the result of a dequeue of its
flow from the window before.
It also fails on the first three, and it passes on the fourth, which only a
full buffer shows.

Synthesized alone at the slow corner (RVT and LVT, withdrawn cells barred),
the queue manager has 8,113 cells, 2,139 of them registers, besides its six
macros, and synthesis estimates the 1.111 ns clock met with the layout's
wires and buffers.
Its timing report, with ideal clocks and wires by fan-out alone, shows the
event counters' carry chains and the unbuffered ``reset`` net up to 50 ps
late.
The estimate counts the buffers that the layout adds, so these paths must be
checked again after placement.
