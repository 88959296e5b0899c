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
     - Product of rate and elapsed time added to the tokens, group count and
       limit selected
   * - ``r`` + 4
     - Sum capped at the depth, cell checks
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

You can shorten the time unit through ``TIME_UNIT`` down to 8 cycles, for
example to test the refill over a wrap of the stamp in 524,288 cycles.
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

The refresh (below) updates every entry within 1,400 cycles, so at a time unit
of 8 cycles or more fewer than 256 units ever pass between two updates of an
entry.
The multiplier therefore takes the elapsed time as 8 bits, clamped at 255,
which keeps the multiply and the add to the tokens within one stage.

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
     - stamp, rate and depth now, and its refilled tokens in cycle ``r`` + 3

Back-to-back frames of one flow, four cycles apart, are the second case.
The tokens of an operation two cycles ahead are the only field that arrives
late, and in cycle ``r`` + 3 only as that operation's refilled value, because
its own test runs in the same cycle.
When that operation is a frame (the one ahead of a ring command or a refresh),
the product is added both to its refilled tokens and to those less its
length, and in cycle ``r`` + 4 the frame's verdict register chooses the sum.
Two frames are never two cycles apart, so a frame always finds its tokens
complete.
The last stage thus holds only the 24-bit subtract, the sign select and the
write data multiplexer, and the multiply and the cap sit in the two stages
before it.

Ring commands and refresh
-------------------------

A ring command waits in ``dpe_front_regs`` until it gets a read slot, and then
runs through the pipeline like any other operation.
It refills the entry at the old rate, and a write then replaces the rate and
depth in the data written back and in the bypass, while the tokens and stamp
keep the values that the datapath gives them.
A read loads ``RATE``, ``DEPTH``, ``TOKENS`` and ``STAMP`` from the refilled
entry.
The busy bit falls when the command's verdict stage ends, at most 12 cycles
after the ``COMMAND`` write.

The refresh walks the flows in order and takes every read slot left free.
Each aligned four-cycle window has two read slots and at most one descriptor,
and a ring command takes at most one slot in 18 cycles (two ring words of
10 ns), so the refresh visits all 256 entries within about 1,320 cycles.
Rounded up to 1,400 cycles (1.6 us), that is 175 time units at the shortest
unit, far inside the stamp's wrap of 65,536 units.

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
The returns are registered on entry, because they come from another unit.
Because descriptors are at least four cycles apart, each decision sees the
cells that the one before it took.
It sees every return taken at the ``rel_*`` inputs five or more cycles before
its verdict reaches the pins, and a later one only at the next decision.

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
A start word waits six or seven cycles in the FIFO, and the count includes
the word being read, so with one word in every cycle the FIFO holds up to
eight words (measured in the unit test).

``disp_ready`` for the next cycle is high when the FIFO, after this cycle's
write, holds 14 words or fewer, which leaves room for the word at the pins and
the word after it.
This cycle's read is left out, so that ``enq_ready`` does not reach the
``disp_ready`` flop.
The seven words between the normal fill and the 15 at which ``disp_ready``
falls absorb the cycles in which the queue manager holds ``enq_ready`` low.
``disp_ready`` therefore falls only when such cycles have outnumbered the idle
cycles on the dispatch port by seven since the FIFO was last at its normal
fill.
Under a sustained word in every cycle, every stall of the queue manager adds
a word that only an idle cycle removes, so the queue manager must keep such
stalls to short bursts.
The verdict queue never fills, because each verdict in it belongs to a start
word in the FIFO, and 16 words hold at most four frames.

Clock gating
------------

Registers that load rarely or one entry at a time sit behind the clock gate
wrapper, with ``scan_en`` as its test enable.

.. list-table:: Gated registers
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - Staging FIFO entries
     - 16
     - word written to that entry
   * - Verdict queue entries
     - 4
     - verdict written to that entry
   * - Enqueue word, enqueue descriptor
     - 2
     - word or start word loaded
   * - Flow-to-group map rows
     - 32
     - ``reset``, or a write of that ``FLOW_GROUPS_k``
   * - Counters, snapshot copies
     - 4 and 1
     - ``reset``, or the counted event, or ``snapshot``

A gated register that has a reset value has ``reset`` in its enable, because
the reset is synchronous and needs the clock.
The token memory's clock is never gated.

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
     - A flow idle for longer than the stamp's wrap at a time unit of 8
       cycles, whose next 2,000-byte frame conforms and whose second drops
   * - ``reset``
     - ``reset`` in mid-traffic: ports idle in reset, a register access in the
       first cycle after it answers busy, ``disp_ready`` low through the
       sweep, the flow swept to zero, then traffic conforms again

You run them with ``make test`` in ``tests/unit/front``, which prints a line
for each run and ends with the count of runs passed and failed.
The model takes the time count from the shaper itself, so that it can apply
each refill at the cycle stated above; the prescaler is checked only through
the ``wrap`` run.

.. list-table:: Unit test results
   :header-rows: 1

   * - Run
     - Frames
     - Conforming
     - Worst verdict latency
     - ``disp_ready`` low
   * - ``back_to_back``
     - 2,000
     - 1,128
     - 8 cycles
     - 0 cycles
   * - ``lengths``
     - 3,000
     - 2,297
     - 8 cycles
     - 2,280 cycles, with one ``enq_ready`` stall in 32 cycles
   * - ``ring_phase``
     - 800
     - 800
     - 8 cycles
     - not watched
   * - ``cells``
     - 13
     - 9
     - 8 cycles
     - not watched
   * - ``wrap``
     - 2
     - 1
     - 8 cycles
     - not watched
   * - ``reset``
     - 51
     - 50
     - 8 cycles
     - not watched

All six runs also pass in a four-state simulation, so no check reads an
unknown value after reset.

Every run also checks that a ring command's busy bit falls within 12 cycles
of the ``COMMAND`` write (11 at most was seen, in ``ring_phase``).

Each check was seen to fail once: ``+inject=verdict``, ``data``,
``latency``, ``counter``, ``readback`` and ``command`` each corrupt one
expected value or limit, and the run then fails on that check.
Five copies of the shaper, each with one bypass path removed (four, two and
six cycles ahead, the early tokens, and the verdict's choice of sum), each
fail at least one run.
A copy of ``dpe_receive`` that keeps ``disp_ready`` high up to a full FIFO
fails the overflow check in ``lengths``, and the run then ends at its limit
of 2,000,000 cycles instead of hanging.

Timing
------

``dpe_front`` alone was synthesized at the slow corner (SS, RVT and LVT) with
the withdrawn cells barred, a 1,111 ps clock, 33 ps of uncertainty and 300 ps
of delay on every port.
Synthesis sizes every path down until it just meets its own estimate of the
layout, so the static slack of a run at 1,111 ps says little about the
margin.
The margin was therefore read from a second run aimed at 900 ps.

The first netlist missed by 54 ps from the multiplier's top bits to the
saturation flag, and by 33 ps through the late-token multiplexer, the add and
the compare at the cap.
Clamping the elapsed time to 8 bits, moving the late tokens one stage
earlier, and comparing the whole 25-bit sum with the depth removed both.
Registering the ``rel_*`` returns and the register requests then removed the
port paths (99 ps short with the assumed 300 ps port delay).
A first form of the early tokens kept ring commands out of the slot after a
frame of the same flow, which the ``ring_phase`` run showed to hold a command
back for the whole burst (560 cycles).
The second sum replaced it.

.. list-table:: Shaper stages, static slack of the run aimed at 900 ps
   :header-rows: 1

   * - Stage
     - Slack at 900 ps
     - Same netlist at 1,111 ps
   * - select (``r`` + 2)
     - 52 ps
     - 263 ps
   * - multiply and add (``r`` + 3)
     - -19 ps
     - 192 ps
   * - cap (``r`` + 4)
     - 58 ps
     - 269 ps
   * - subtract, sign select and write data (``r`` + 5)
     - 62 ps
     - 273 ps

.. list-table:: Synthesis of ``dpe_front`` at 1,111 ps
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Layout estimate
   * - first
     - 11,879
     - 3,400
     - 2,386
     - met, static -54 ps (multiply to saturation)
   * - before clock gating
     - 11,897
     - 3,460
     - 2,399
     - met by 8 ps, static -14 ps (multiply and add)
   * - final, 59 clock gates
     - 9,784
     - 3,460
     - 2,222
     - met by 7 ps, static -10 ps (multiply and add)

The clock gates replaced the load multiplexers of 2,100 flops.
The static report times every path of this netlist within 10 ps of the
clock, and the run aimed at 900 ps above shows the margin behind that.
The figures rest on the SRAM's typical-only view and are estimates before
placement.
The staging FIFO (1,056 flops) and the flow-to-group map (768 flops at eight
groups) are the largest parts.
