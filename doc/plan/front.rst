Slice front end
===============

The front end takes frames from the slice's dispatch pins, decides for each
frame whether it conforms, and passes the words of admitted frames to the
queue manager.
A descriptor (flow, length) leaves the pin registers for the shaper, whose
token-bucket pipeline reads the flow's entry, refills it, tests it against
the frame's length and writes it back.
Admission checks the frame's cells against the free pool and its bonding
group's limit in the same pipeline.
Meanwhile the frame's words wait in a staging FIFO, and the verdict either
releases them to ``enq_*`` or discards them.

.. list-table:: Front end modules
   :header-rows: 1

   * - Module
     - Function
   * - ``dpe_front``
     - Connects the units below
   * - ``dpe_receive``
     - Dispatch pin registers, ``disp_ready``, staging FIFO, verdict queue,
       enqueue register
   * - ``dpe_shaper``
     - Token memory (``sram_256x64``), slot table, refill pipeline, time
       count, refresh, initialization sweep, verdict register
   * - ``dpe_admit``
     - Free and group cell counts, flow-to-group lookup
   * - ``dpe_front_regs``
     - Register decode, configuration registers, counters and their snapshot
       copies

Dispatch pins
-------------

Every ``disp_*`` input goes to a flop in ``dpe_receive``, and
``disp_ready``, ``verdict_valid`` and ``verdict_conform`` come straight from
flops, so the slice connects these ports to its pins without logic.
A word is taken when ``disp_valid`` and ``disp_ready`` are both high at the
pins, so the pin stage also keeps a copy of ``disp_ready`` as it stood in the
cycle it registers.

``disp_ready`` is low while ``reset`` is asserted and until ``ready`` rises.
After that it is high unless the staging FIFO is close to full (below).
The front end expects the top's frames to be well formed, with a length from
32 to 2,000 bytes and a word count to match, so that two start words are at
least four cycles apart.

Timing of one frame
-------------------

The table follows a frame whose start word is at the pins in cycle 0.
A descriptor is read from the token memory only in a read slot, which comes
every second cycle, so the read is in cycle 1 or 2 (``r`` below).

.. list-table:: Cycles of one frame
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Start word at the pins
   * - 1
     - Start word in the pin registers, descriptor offered to the shaper
   * - 2
     - Start word stored in the staging FIFO
   * - ``r``
     - Token entry read (cycle 1 or 2)
   * - ``r`` + 1
     - Read data registered, bypass sources compared
   * - ``r`` + 2
     - Entry source selected, time count sampled, elapsed time
   * - ``r`` + 3
     - Product of rate and elapsed time, group count and limit selected
   * - ``r`` + 4
     - Tokens plus product capped at the depth, cell checks
   * - ``r`` + 5
     - Length subtracted, sign selected, verdict and write data registered
   * - ``r`` + 6
     - ``verdict_valid`` at the pins (cycle 7 or 8), verdict queued for the FIFO
   * - ``r`` + 7
     - Entry written back, start word leaves the FIFO if it is at the head
   * - ``r`` + 8
     - Start word on ``enq_*`` when admitted

The verdict therefore reaches the pins 7 or 8 cycles after the start word,
within the specification's limit of 8.

Token bucket entry
------------------

Each flow has one 64-bit entry in the token memory.

.. list-table:: Token memory entry
   :header-rows: 1

   * - Bits
     - Field
     - Unit
     - Owner
   * - ``[63:40]``
     - Tokens, two's complement
     - 1/16 byte
     - datapath
   * - ``[39:24]``
     - Stamp, time count of the last update
     - time unit
     - datapath
   * - ``[23:8]``
     - Rate
     - 1/16 byte per time unit
     - ring
   * - ``[7:0]``
     - Depth
     - 1,024 bytes
     - ring

The widths follow from the rates that a port carries and from the 64 bits.
The time unit is 2,048 cycles (2.28 us) after reset, so a 16-bit stamp wraps
after 65,536 x 2,048 x 1.111 ns = 149 ms.
A 16-bit rate in 1/16 byte per unit runs from 27.5 kb/s to 14.4 Gb/s in steps
of 27.5 kb/s, which covers every flow of an RF port with the finest step that
the field allows.
Eight bits are left for the depth, and units of 1,024 bytes reach 255 KB,
far beyond the slice's 8 KB of cells.
The deepest bucket is 255 x 1,024 x 16 < 2^22 sixteenths, so the tokens
never exceed 22 bits and the 24-bit field never overflows.

You can shorten the time unit through ``TIME_UNIT`` down to one cycle, for
example to test the refill over a wrap of the stamp in 65,536 cycles.
The time count starts at 0 when ``reset`` ends.

Decision
--------

Every operation on an entry first refills it:

* elapsed = time count - stamp, modulo 2^16
* refilled = min(depth x 16,384, tokens + rate x elapsed)
* the stamp becomes the time count

A descriptor then tests the refilled bucket against the frame's length
``L``.
The frame conforms when refilled - 16 x ``L`` is not negative and admission
(below) finds room.
A conforming frame leaves refilled - 16 x ``L`` in the bucket, and a dropped
frame leaves the refilled value.
The time count used is the one of cycle ``r`` + 2, four cycles before the
verdict reaches the pins.

A refilled bucket never holds more than its depth, so a frame longer than the
depth is always dropped.
A depth written lower than the tokens takes effect at the next refill.
Because the tokens sit in 1/16 byte, a rate below one byte per unit is kept
exactly, and no refill is lost to rounding however often the entry is
updated.

Slot table
----------

The token memory is single-port, and a four-cycle phase counter gives it two
read slots and two write slots.
Every operation reads its entry in a read slot and writes the whole entry back
seven cycles later, in a write slot.

.. list-table:: Token memory slots
   :header-rows: 1

   * - Phase
     - Access
   * - 0
     - Read for an operation: a descriptor, else a ring command, else the
       refresh
   * - 1
     - Write-back of the operation read in phase 2
   * - 2
     - Read, chosen as in phase 0
   * - 3
     - Write-back of the operation read in phase 0

Start words are at least four cycles apart, so descriptors take at most one
of every two read slots, and a descriptor never waits more than one cycle.
The initialization sweep runs alone after ``reset``: it writes zero to one
entry in every cycle, all four phases, for 256 cycles, and then raises
``init_done``.
No read slot is used before then.

When two operations meet on one flow, they take effect in the order of their
reads, and each starts from the entry that the one before it leaves.
In a read slot a descriptor goes ahead of a ring command, and a ring command
ahead of the refresh.

Bypass
------

An operation that reads an entry in cycle ``r`` misses the write-back of any
operation on the same flow read in cycle ``r`` - 6, ``r`` - 4 or ``r`` - 2,
because those write in cycle ``r`` + 1 or later.
In cycle ``r`` + 1 its flow is compared with those three, and in cycle
``r`` + 2 it takes the youngest match as its source in place of the read
data:

.. list-table:: Bypass sources
   :header-rows: 1

   * - Operation ahead
     - Where it stands in cycle ``r`` + 2
     - Taken
   * - read in ``r`` - 6
     - written back, copy held one more cycle
     - whole entry
   * - read in ``r`` - 4
     - in the write data register
     - whole entry
   * - read in ``r`` - 2
     - refilled, not yet tested
     - stamp, rate and depth now, tokens in cycle ``r`` + 4 from the write
       data register

Back-to-back frames of one flow, four cycles apart, are the second case.
The tokens of an operation two cycles ahead are the only field that arrives
late, and they enter at the cap, so the last stage holds only the 24-bit
subtract, the sign select and the write data multiplexer.
The multiply sits alone in the stage before the cap.

Ring commands and refresh
-------------------------

A ring command waits in ``dpe_front_regs`` until it gets a read slot, and then
runs through the pipeline like any other operation.
It refills the entry at the old rate, and a write then replaces the rate and
depth in the data written back and in the bypass, while the tokens and stamp
keep the values that the datapath gives them.
A read loads ``RATE``, ``DEPTH``, ``TOKENS`` and ``STAMP`` from the refilled
entry.
The busy bit falls when the command's verdict stage ends, about ten cycles
after it was written.

The refresh walks the flows in order and takes every read slot left free.
With descriptors in at most every second read slot, and ring commands rare, it
visits every entry at least once in about 1,100 cycles (1.2 us).
That is well inside the stamp's wrap, 65,536 time units, even at a time unit
of one cycle, so the elapsed time is never ambiguous.

Admission
---------

A frame of ``L`` bytes needs ceil(``L``/32) cells, 1 to 63.
It is admitted only when its bucket holds ``L`` bytes, the free count is at
least its cells, and its group's count plus its cells is at most the group's
limit.
The free count (256 at reset) and each group's count (0 at reset) are kept in
``dpe_admit``.
An admitted frame takes its cells from both at its verdict.
Each ``rel_valid`` returns ``rel_cells`` to the free count and to group
``rel_group``.
Because descriptors are at least four cycles apart, each decision sees the
cells that the one before it took.
It sees every return taken four or more cycles before its verdict reaches the
pins, and a later one only at the next decision.

The flow-to-group map holds ``$clog2(BONDING_GROUPS)`` bits for each of the
256 flows in registers, written through ``FLOW_GROUPS_k``.
The group is looked up in cycle ``r`` + 1 and travels with the frame to
``enq_group``.

Staging FIFO
------------

Every taken word, with its start and end bits, goes into a FIFO of 16 words.
Verdicts go into a queue of four, in order.
When the word at the head of the FIFO is a start word and the queue holds a
verdict, the frame's words go to the enqueue register with ``enq_flow``,
``enq_bytes`` and ``enq_group`` from the verdict, or are discarded, one word
in each cycle.
A start word waits six or seven cycles in the FIFO, so with one word in every
cycle the FIFO holds up to seven words.

``disp_ready`` for the next cycle is high when the FIFO, after this cycle's
write and read, holds 14 words or fewer, which leaves room for the word at the
pins and the word after it.
The nine words above the normal fill absorb the cycles in which the queue
manager holds ``enq_ready`` low.
``disp_ready`` falls only when such cycles have outnumbered the idle cycles
on the dispatch port by about seven since the FIFO was last near empty.
The verdict queue never fills, because each verdict in it belongs to a start
word in the FIFO, and 16 words hold at most four frames.

Counters
--------

``dpe_front_regs`` counts each verdict once: ``CONFORMING`` when admitted,
otherwise ``TOKEN_DROPS``, ``CELL_DROPS`` or ``GROUP_DROPS`` by the first
failed check in that order.
A ``snapshot`` pulse copies all four counters, and reads return the copies.

Unit test
---------

``tests/unit/front`` holds a Verilator testbench of ``dpe_front`` alone, with
a model of the queue manager that drops ``enq_ready`` at random and returns
the cells of every frame it takes.
It checks every verdict against a bucket model that applies the rules above,
the frame words on ``enq_*`` against those sent, and the counters.
Its runs are listed below.

.. list-table:: Unit test runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``back_to_back``
     - 32-byte frames of one flow every four cycles, verdict latency at most 8,
       ``disp_ready`` high throughout
   * - ``lengths``
     - 33-, 40-, 68- and 2,000-byte frames of several flows, with gaps
   * - ``ring_phase``
     - A rate and depth write to the busy flow at each of the four slot
       phases, then the entry read back: rate and depth as written, tokens as
       the model expects
   * - ``cells``
     - A group limit and the free count stopping frames, and returns freeing
       them
   * - ``wrap``
     - A flow idle for longer than the stamp's wrap at a time unit of one
       cycle, whose next burst conforms
