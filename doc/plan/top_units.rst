Top level units
===============

The top level is one pipeline along the north band of the die.
Words taken at the ingress pins pass the parser into the frame FIFO, while the
parser sends each frame's key to the classifier.
The classifier writes its result into the FIFO entry of the frame's start word,
and dispatch then sends the frame to its slice or discards it.
Node 0 of the register ring (``dpe_top_regs``) gives each unit its register
port.

.. list-table:: Top level units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``dpe_ingress``
     - Pin registers and ``ingress_ready``
   * - parser
     - ``dpe_parser``
     - Frame checks, key, FIFO writes, registers 0x0100 to 0x01FF
   * - classifier
     - ``dpe_classifier``
     - Four ways in ``sram_256x64``, overflow table, registers 0x0200 to 0x02FF
   * - frame FIFO
     - ``dpe_frame_fifo``
     - Frame words until the lookup result is known
   * - dispatch
     - ``dpe_dispatch``
     - Frame order, slice choice, fill of cut frames, registers 0x0300 to 0x03FF
   * - dispatch stage
     - ``dpe_dispatch_stage``
     - One per slice, placed beside it: three-word buffer, verdict register
   * - counter
     - ``dpe_event_counter``
     - 32-bit event counter with its snapshot copy

``dpe_frame_path`` holds every unit but the register block, and ``dpe_top``
adds the reset synchronizers, ``dpe_top_regs`` and the four slices.

Timing of one frame
-------------------

The table follows a frame whose start word is taken at the pins in cycle 0,
with one word in every cycle and no backlog.
Every later frame keeps the same offsets from its own start word.

.. list-table:: Cycles of one frame
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Start word taken at the pins
   * - 1
     - Start word in the pin registers, seen by the parser
   * - 2
     - Second word seen by the parser, start word written to the FIFO
   * - 3
     - Key in the lookup register, four ways read
   * - 4
     - Read data out of the ways and registered, overflow table compared
   * - 5
     - Ways compared
   * - 6
     - Result written into the start word's FIFO entry
   * - 7
     - Start word leaves the FIFO, hit or discard decided
   * - 8
     - Start word on the dispatch bus
   * - 9
     - Start word on the slice's ``disp_*`` pins

Ingress
-------

Every ingress pin goes straight to a flop, because the port leaves about
355 ps for the wire and setup.
The same edge registers ``ingress_ready`` as it was in the two cycles before,
and a word is kept when ``ingress_valid`` was high and ``ingress_ready`` was
high in that cycle or in one of the two before.
This lets the MAC cluster stop up to two cycles after ``ingress_ready`` falls.

``ingress_ready`` comes from a flop beside its pin.
It is high when the level is ready (classifier sweep ended, and every slice
has raised ``disp_ready`` once since reset) and the FIFO has room.
The pin registers and this flop are in ``u_frame_path.u_ingress``.

Parser
------

The parser takes one word per cycle and never stalls.
It holds each word of a frame for one cycle, or until the next word of the
frame arrives, so that it can still mark the word as the frame's last when a
fault shows.
Every frame that is written to the FIFO ends with exactly one word marked last.

On the start word it checks the length.
A frame outside 32 to 2,000 bytes is not written at all and counts in
``LENGTH_DROPS``.
Every other frame is written, starting with its start word, and the parser
keeps ``W = ceil(bytes/8)`` and the FIFO entry of the start word (the tag).

On the second word it builds the key (see the specification's classification
key) from the MAC address captured from the start word and bytes 12 to 15, and
issues the lookup with the tag.
Frames are at least four words long, so lookups of good frames are at least
four cycles apart.

A fault is one of these:

* an end before word ``W`` (the end word is marked last)
* a word ``W`` without end (word ``W`` is marked last and the rest of the
  frame is not written)
* a start before the end (the held word of the old frame is marked last)

A fault counts in ``MALFORMED`` and marks the frame aborted.
A fault found while the start word is still held goes into the start entry
with the write, with the result marked known, so no lookup is issued.
A later fault is sent to the FIFO with the tag as an abort, one cycle after
the word that shows it.
Words outside a frame count in ``STRAY_WORDS`` and are not written.

Classifier
----------

Each way holds 256 entries of 64 bits in its own ``sram_256x64``:

.. list-table:: Way entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - Valid
   * - ``[62:10]``
     - Key bits ``[60:8]``
   * - ``[9:0]``
     - Flow number: slice ``[9:8]``, flow in slice ``[7:0]``

Way ``w`` places a key at the index given in :doc:`classifier_hash`, which
is ``key[7:0]`` XOR a fold of ``key[60:8]`` of its own for each way.
Because the index holds ``key[7:0]`` by XOR, the stored bits ``[60:8]`` with
the index give back the whole key.
The folds sit in one function of ``dpe_classifier``.

The overflow table holds 40 entries of a whole key, a valid bit and a flow
number in flops, the size that the capacity trial needs for 1,024 flows.
Only the valid bits are reset, and a read of an invalid entry returns 0.

A lookup reads the four ways in the cycle after the parser registers the key,
compares the overflow table one cycle later, and compares the ways when the
read data has been registered.
The first hit in the order way 0, 1, 2, 3, overflow entries 0 to 39 gives the
flow.
A miss drops the frame and counts in ``MISSES``.

Memory schedule
~~~~~~~~~~~~~~~

.. list-table:: Classifier slots
   :header-rows: 1

   * - Cycle
     - User of the four ways
   * - ``k``
     - Lookup of one frame (reads all four ways)
   * - ``k+1`` to ``k+3``
     - Ring command (one way, read or write), when one waits
   * - every cycle for 256 cycles after reset
     - Initialization sweep, which writes every entry invalid

``k`` is the cycle after the frame's second word is seen by the parser.
A lookup always takes its cycle, and a ring command waits for a cycle without
one.
Lookups of good frames are four cycles apart and faulty frames start no
lookup, so a command waits at most one cycle.

When a ring write and a lookup meet on one address, the earlier cycle wins:
the lookup sees the write if the write took an earlier cycle, and the old
entry otherwise.
Overflow entries are written from the register port and compared in the cycle
after the ways are read, with the same rule.
For software this means that a command which has finished (busy bit 0) before
a frame's start word is taken is seen by that frame's lookup.

To move a key from way ``a`` to way ``b`` without dropping its frames, write
it into ``b`` first and invalidate it in ``a`` after.
While both hold it, way ``a`` wins if ``a < b``, with the same flow.

Frame FIFO
----------

The FIFO holds the words of every written frame, with its start, last and
byte count, and for the start entry the lookup result (known, drop, flow) and
an aborted bit.
It takes one write from the parser, one result and one abort in each cycle,
and gives its head to dispatch.
An abort is applied only while the tag's entry still holds an unread start
word.
Otherwise it is reported to dispatch as a cut frame when the frame's lookup
hit, and dropped when it missed, because dispatch discards a missed frame.
The entry keeps its miss bit after the start word is read, and no other start
word reaches it before the abort, since the fault that raises the abort also
marks the frame's last word.
The head pointer is one-hot, because it selects every field's read mux and
dispatch decides on the head within the same cycle.

Its depth follows from the frame timing above and from ``ingress_ready``:

* a start word leaves in cycle 7, with the five words taken in cycles 0 to 4
  then in the FIFO, so five entries are full at one word per cycle
* ``ingress_ready`` for the next cycle is set from the free entries of the
  current one, and up to five more words can arrive after it falls: the word
  held in the parser, the word in the pin registers, and the words at the pins
  in that cycle and the two after
* the free count can fall by one between two decisions, so ``ingress_ready``
  is raised only while six entries are free

Five held and six free give 11 entries, and with them ``ingress_ready`` stays
high while dispatch moves one word per cycle.

Dispatch
--------

Dispatch reads the FIFO head and handles frames strictly in order.
When a start word's result is known, dispatch drops the frame if it missed or
was aborted, and discards its words up to the one marked last, one per cycle.
Otherwise it sends exactly ``W`` words to slice ``flow[9:8]``, with
``disp_flow = flow[7:0]`` and ``disp_bytes`` on the start word.
A frame whose last word comes before word ``W`` was cut after it began to
leave, so dispatch fills it with zero words up to word ``W`` and ends it there.
``CUT_FRAMES`` counts the aborts that come after dispatch has read the start
word of a frame that it sends, so a frame that missed counts only in
``MISSES``.

Dispatch launches each word from one shared register (the dispatch bus, with a
valid for each slice).
A dispatch stage placed beside each slice takes the bus into a buffer of three
words and drives the slice's ``disp_*`` pins from it, holding a word while
``disp_ready`` is low.
Dispatch keeps three credits per slice and spends one for each word sent.
The stage returns a credit from a flop in the cycle after the slice takes a
word, and dispatch may spend it in the cycle it arrives.
A credit goes round in three cycles, so three buffered words keep one word per
cycle.
When a slice holds ``disp_ready`` low, dispatch stops at that slice's next
word, the FIFO fills, and ``ingress_ready`` falls.
Frames for the other slices wait as well, because frames leave in order.

The stage of slice ``N`` is ``u_frame_path.g_stage[N].u_stage``, and the
floorplan keeps its cells above that slice's dispatch pins.
The stage also registers ``verdict_valid`` and ``verdict_conform``, which
count in ``CONFORMING`` and ``DROPPED`` for the port.
``DISPATCHED`` counts start words accepted by the stage buffer.

Clock gating
------------

Register groups that load together, and are wider than a few bits, take a
clock from ``dpe_clock_gate`` with the load as its enable and ``scan_en`` as
its test enable.
These are each FIFO entry's word, each word of a dispatch stage, each overflow
entry, the lookup pipeline registers, the parser's held word and key, the
dispatch bus and each counter and its snapshot copy.
A gated group needs no hold mux per bit, which took about 4,800 cells off the
first synthesis.

An event reaches its counter through a flop beside it, so a count includes an
event two cycles after it.

Integration
-----------

``dpe_top`` synchronizes ``rst_n`` onto ``clk`` and ``ring_rst_n`` onto
``ring_clk`` with ``dpe_reset_sync``.
The slices have their own synchronizers.
The classifier's ``init_done`` is the level's ``ready``.

The ring runs from ``ring_in`` into node 0, through slices 0 to 3 in order, back
into node 0 and out at ``ring_out``.
Scan chain ``k`` runs from ``scan_in[k]`` through the top's own segment and
slices 0 to 3 to ``scan_out[k]``, which is ANDed with ``scan_en``.
The top's segments are empty in the RTL and are stitched by the flow.

Verification
------------

The testbenches are in ``tests/unit/top`` and run with Verilator.
Run ``make -C tests/unit/top`` to lint the units and run every test.

.. list-table:: Top level tests
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``tb_frame_path``
     - Frames of 32, 33, 40, 68, 2,000 and random lengths through
       ``dpe_frame_path`` to four slice models with random ``disp_ready`` and
       verdicts: data, flow, length and order at each slice, the drop-whole
       rule for each fault, fill of cut frames, every counter, register errors,
       entry read-back before and during traffic (commands that meet a
       lookup), the example key's indexes, a reset in mid-traffic with
       the first access after it, and one word per cycle without stalls
   * - ``tb_top_smoke``
     - ``dpe_top`` with the four slices: ``ingress_ready`` after every sweep,
       a register write and read over the ring through all four slices, and
       the scan path

``tb_frame_path`` runs with the cluster acting on ``ingress_ready`` at once,
one cycle late and two cycles late.
``make broken`` gives each testbench a wrong reference and expects it to fail.
``tb_frame_path`` also runs in the four-state simulator, where it checks that
no control output of the frame path is unknown once reset has been applied.
Its ``+unknown_request`` option drives an unknown register request to show
that check failing.

Synthesis
---------

The first synthesis at the slow corner, with RVT and LVT cells, the withdrawn
list and a 1,111 ps clock, gave the counts below.
Slices were black boxes.
The timing figure is the synthesis tool's estimate of the layout, and the
ideal report before repair still shows up to 200 ps of negative slack on
unbuffered nets of high fanout (the key data registers into the overflow
table) and on counter carry chains, which placement must confirm.

.. list-table:: Top level cells at synthesis
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Estimated slack (ps)
   * - ``dpe_ingress``
     - 167
     - 82
     - 629
   * - ``dpe_parser``
     - 1,523
     - 532
     - 7
   * - ``dpe_classifier``
     - 13,203
     - 3,613
     - 5
   * - ``dpe_frame_fifo``
     - 2,190
     - 1,020
     - 79
   * - ``dpe_dispatch``
     - 3,160
     - 992
     - 10
   * - ``dpe_dispatch_stage`` (each of four)
     - 469
     - 265
     - 205
   * - ``dpe_top_regs``
     - 862
     - 264
     - 85
   * - ``dpe_top`` (own cells, with 4 macros and 4 slices as instances)
     - 23,107
     - 7,567
     - 2

The top's own logic is 8,100 cells above the plan's estimate of 15,000.
The 40-entry overflow table accounts for nearly all of it: 2,880 register
bits, a 61-bit comparator per entry and the read-back mux.
