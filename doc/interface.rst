Interface
=========

Emuwren-DPE is the downstream packet engine of the Remote MACPHY node chip.
It takes Ethernet frames from the MAC cluster on one 64-bit stream, looks up
each frame's service flow, and hands the frame to one of four slices, one for
each RF port.
Each slice polices the flow's rate, queues the frame, schedules it onto one of
34 downstream channels, prepends the DOCSIS MAC header and sends it to its
modulator.
This page gives what you see at the pins and in the registers, so that you can
drive the block and check it without reading the RTL.

Two levels are delivered: ``dpe_top`` (the block) and ``dpe_slice`` (a hardened
partition, placed four times as ``u_slice0`` to ``u_slice3``).

Conventions
-----------

Every signal is active high except ``rst_n`` and ``ring_rst_n``.
Every port is sampled or launched on the rising edge of its clock (table
below).
Byte ``k`` of a 64-bit word is carried on bits ``[8k+7:8k]``, so byte 0 of a
frame is ``data[7:0]`` of its first word.
A frame of ``L`` bytes occupies ``ceil(L/8)`` words.
Byte counts are unsigned binary.
Multi-byte fields inside frames and headers are sent most significant byte
first, in increasing byte position.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - Asynchronous reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - Asynchronous reset of the ring domain, active low

The register ring works with ``clk`` at any frequency up to 900 MHz, also below
``ring_clk`` (for example while the core clock still runs from its reference),
and an access then takes longer.

Each reset is synchronized inside each level by a two-stage synchronizer on its
own clock, so it reaches the logic two or three edges after assertion and is
released two or three edges after deassertion.
Registered outputs take their reset values at the edge after that, three or
four edges after assertion, and the clock must run while the reset is applied.
The two resets are independent, and either may be asserted alone at any time.

``clk`` reset alone
   Frames in flight are lost.
   Queues, the cell free map, channel credits, counters and every ``clk``-side
   register return to their reset values (register tables give them).
   After release an initialization sweep writes every entry of every table in
   256 cycles: classifier entries become invalid, and shaper, flow, link and
   head/tail entries become zero.
   Until the sweep ends ``ingress_ready`` and every slice's ``disp_ready`` are
   low, no ``modN_valid`` is driven, credit returns are ignored, and ring
   accesses to ``clk``-side registers of that level are answered with status
   busy.
   When the sweep ends, each slice pulses ``modN_credit_init`` for one cycle.
   It is sampled high at the 260th or 261st ``clk`` edge after ``rst_n``
   rises (the 258th or 259th with ``test_mode`` at 1), and ``ingress_ready``
   is high from two edges later.
   Each channel's credit starts at zero and counts returns from the 17th cycle
   after that pulse (see Top-level ports).
   Every table must then be programmed again.

``ring_clk`` reset alone
   Each ring node drops the request it holds and returns to idle.
   ``ring_out_valid`` stays low and ``ring_in_valid`` is ignored while the
   reset is applied.
   The ``clk`` domain keeps its tables, registers and traffic.
   A table access that the ``clk`` side has already taken completes there, and
   its result is discarded, so a write may or may not have taken effect.
   Read the entry back after the ring reset to learn which.

Top-level ports
---------------

.. list-table:: ``dpe_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - Core clock and reset
   * - ``ingress_valid``
     - in
     - 1
     - ``clk``
     - Word valid from the MAC cluster
   * - ``ingress_ready``
     - out
     - 1
     - ``clk``
     - Word accepted when ``ingress_valid`` and ``ingress_ready`` are both high
   * - ``ingress_data``
     - in
     - 64
     - ``clk``
     - Frame word
   * - ``ingress_start``
     - in
     - 1
     - ``clk``
     - First word of a frame
   * - ``ingress_end``
     - in
     - 1
     - ``clk``
     - Last word of a frame
   * - ``ingress_bytes``
     - in
     - 11
     - ``clk``
     - Frame length in bytes, valid with ``ingress_start``
   * - ``modN_valid``
     - out
     - 1
     - ``clk``
     - Word valid to modulator ``N`` (0 to 3)
   * - ``modN_data``
     - out
     - 64
     - ``clk``
     - DOCSIS frame word
   * - ``modN_start``, ``modN_end``
     - out
     - 1
     - ``clk``
     - First and last word of a DOCSIS frame
   * - ``modN_last_bytes``
     - out
     - 3
     - ``clk``
     - Valid bytes in the last word, with 0 meaning 8; valid with ``modN_end``
   * - ``modN_channel``
     - out
     - 6
     - ``clk``
     - Downstream channel, 0 to 31 SC-QAM and 32 to 33 OFDM, valid with every word
   * - ``modN_credit_init``
     - out
     - 1
     - ``clk``
     - One-cycle pulse at the end of the slice's initialization sweep
   * - ``modN_credit_valid``
     - in
     - 1
     - ``clk``
     - Credit return valid
   * - ``modN_credit_channel``
     - in
     - 6
     - ``clk``
     - Channel of the returned credit
   * - ``modN_credit_blocks``
     - in
     - 8
     - ``clk``
     - Number of 64-byte blocks returned
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - Ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - Ring words from the node chip's register master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - Ring words back to the register master
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: reset synchronizers are bypassed and ``rst_n``, ``ring_rst_n`` act directly
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable
   * - ``scan_in``
     - in
     - 5
     - ``clk``, ``ring_clk``
     - Scan chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - ``clk``, ``ring_clk``
     - Scan chain outputs, held low while ``scan_en`` is low

Slice ports
-----------

``dpe_slice`` has ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring
ports, the test ports and the modulator ports of the top, with the modulator
ports named ``mod_`` instead of ``modN_``.
It adds the dispatch and verdict ports below, which only the top drives and
reads.

.. list-table:: ``dpe_slice`` dispatch ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``disp_valid``
     - in
     - 1
     - Word valid from the top's dispatch
   * - ``disp_ready``
     - out
     - 1
     - Word accepted when ``disp_valid`` and ``disp_ready`` are both high
   * - ``disp_data``
     - in
     - 64
     - Frame word
   * - ``disp_start``, ``disp_end``
     - in
     - 1
     - First and last word of a frame
   * - ``disp_bytes``
     - in
     - 11
     - Frame length in bytes, valid with ``disp_start``
   * - ``disp_flow``
     - in
     - 8
     - Flow number within the slice, valid with ``disp_start``
   * - ``verdict_valid``
     - out
     - 1
     - One pulse for each frame accepted on the dispatch port, in order
   * - ``verdict_conform``
     - out
     - 1
     - With ``verdict_valid``: 1 when the frame was admitted, 0 when dropped

Ingress
-------

The MAC cluster presents one word per cycle with ``ingress_valid``.
A word is taken in each cycle in which ``ingress_valid`` is high and
``ingress_ready`` is high or was high in one of the two cycles before.
``ingress_ready`` comes straight from a register, and the block takes up to two
words after it falls, so the cluster may act on it one cycle late.
In normal operation ``ingress_ready`` stays high, so the block accepts one
word in every cycle, with or without gaps.
It is low during and after a ``clk`` reset until the initialization sweep
ends, and while the top's frame buffer is short of room, which happens only
when a slice holds ``disp_ready`` low or a cut frame is filled out (below).

A frame is a run of words from a word with ``ingress_start`` to the next word
with ``ingress_end`` (both on one word for a frame of 8 bytes or less).
``ingress_bytes`` gives its length.
The parser drops a frame whole and counts it when its length lies outside 32
to 2,000 bytes, when its word count disagrees with ``ingress_bytes``, or when
a start arrives before the previous frame's end (the earlier frame is dropped).
A fault that shows on a word taken no later than three cycles after the
frame's second word always drops the frame whole (without gaps, up to word 5).
One that shows later may find the frame already leaving for its slice.
The frame is then cut after word ``ceil(L/8)``, or filled out to that word
with zero words, so that the slice gets exactly the words that
``ingress_bytes`` gives, and it is counted as cut.
Words outside a frame are ignored and counted.

Frames are classified on a key of 61 bits:

.. list-table:: Classification key
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:0]``
     - Destination MAC address, frame bytes 0 to 5, byte 0 in bits ``[47:40]``
   * - ``[59:48]``
     - VLAN ID, the low 12 bits of frame bytes 14 and 15, when bytes 12 and 13 are
       0x81 and 0x00; otherwise 0
   * - ``[60]``
     - Tagged: 1 when bytes 12 and 13 are 0x81 and 0x00

A key that matches a valid classifier entry gives a 10-bit flow number.
Bits ``[9:8]`` select the slice and bits ``[7:0]`` the flow within it.
A frame whose key matches no entry is dropped and counted.
Frames leave for their slices in arrival order.

Dispatch and verdict
--------------------

The top sends each classified frame on its slice's dispatch port, unchanged
except for a cut frame (see Ingress), with ``disp_flow`` and ``disp_bytes`` on
its first word.
The slice accepts a word in each cycle in which ``disp_valid`` and
``disp_ready`` are both high, and the top may send one word in every cycle.
Within eight cycles of a frame's first word entering the slice pins, the slice
pulses ``verdict_valid`` with ``verdict_conform``.
Verdicts come in frame order.
The top counts dispatched, conforming and dropped frames for each port from
these pulses.

A frame is admitted (conforms) when all of these hold at its decision:

* the flow's token bucket, after refill, holds at least the frame's length in bytes
* the slice has free cells for the whole frame, ``ceil(L/32)`` cells of 32 bytes
* the flow's bonding group stays within its cell limit after adding those cells

An admitted frame takes its length from the bucket, and its cells from the
free pool and its group.
A dropped frame changes neither.

Modulator
---------

The slice sends each admitted frame to its modulator port, prefixed with a
12-byte DOCSIS MAC header, as a run of words from ``mod_start`` to
``mod_end``.
``mod_channel`` names the channel for every word of the frame.
The words of one frame are sent in consecutive cycles, and a new frame may
start in the cycle after the previous one ends.
While a slice holds an admitted, complete frame whose channel, one of its
group's set, has enough credit, it sends one word in every cycle, whatever the
lengths of the frames before it.
A credit return counts toward this from the 32nd cycle after it is on the
pins.

Each bonding group sends its frames by deficit round robin on the channels of
its own set, and a frame is always sent by the group that admitted it.
A group visits the flows that have a frame waiting in increasing flow number,
starting after the flow it visited last and wrapping at 255.
A visit adds the flow's quantum, as written when the visit's first frame is
committed, to the deficit that the flow kept, and sends the flow's frames
while the deficit covers them, the first frame always.
It ends when the flow's next frame is longer than the deficit, which the flow
keeps for its next visit (at most 1,999 bytes), or when the flow has no frame
left, which leaves the flow no deficit.
When the visited flow is the only one waiting, the visit starts again with a
new quantum and no deficit kept.
A group starts a visit as soon as a frame is waiting, even while no channel of
its set can take it, so which of the flows that became waiting during a hold
the group sends first is free, and the order then follows as above.

The port has no ready.
Instead, the slice keeps a credit for each channel in 64-byte blocks.
A frame of ``L`` bytes needs ``ceil((L + 12)/64)`` blocks, and the slice starts
it only when its channel's credit covers them.
The slice takes the blocks from the credit when it commits to the frame.
The modulator returns blocks with ``mod_credit_valid``,
``mod_credit_channel`` and ``mod_credit_blocks``, one return in any cycle.
A return for a channel above 33 is ignored.
The credit counter of each channel holds up to 4,095 blocks and saturates.

After a ``clk`` reset of the slice, the slice pulses ``mod_credit_init`` when
its initialization sweep ends.
The modulator must then discard any frame that it holds with a start and no
end, and return its whole free buffer space for each channel.
The slice starts every channel's credit at zero.
If the pulse is high in cycle ``P``, the slice ignores every return on its pins
in cycles ``P`` to ``P`` + 16 and counts returns from cycle ``P`` + 17.
The modulator must make its free space returns in cycle ``P`` + 17 or later,
and count that space after the last ordinary return that it has put on the
pins.
An ordinary return that its registers held when the pulse came is thus
ignored by the slice and included once in the free space, which works for a
modulator that puts returns on the pins up to 16 cycles after it decides them.

.. list-table:: DOCSIS MAC header, bytes 0 to 11 of each frame on the port
   :header-rows: 1

   * - Byte
     - Field
     - Value
   * - 0
     - FC
     - 0x01: packet PDU (FC_TYPE 00, FC_PARM 00000) with EHDR_ON = 1
   * - 1
     - MAC_PARM
     - 6, the length of the extended header
   * - 2 to 3
     - LEN
     - ``L + 6``: extended header and Ethernet frame
   * - 4
     - EH_TYPE, EH_LEN
     - 0x95: DS service extended header (type 9) of 5 bytes
   * - 5 to 7
     - Traffic priority, sequence change count, DSID
     - bits 23 to 21 zero, bit 20 zero, bits 19 to 0 the flow's DSID
   * - 8 to 9
     - Packet sequence number
     - The flow's 16-bit sequence number, which counts frames sent on the flow and wraps
   * - 10 to 11
     - HCS
     - CRC-16 of bytes 0 to 9 (below)

The Ethernet frame follows unchanged from byte 12, so its byte 0 lands in
byte 4 of the DOCSIS frame's second word.
The HCS is the CRC-16 with polynomial 0x1021, initial value 0xFFFF, input and
output reflected and a final XOR of 0xFFFF (the X.25 CRC, whose check value
for the ASCII string ``123456789`` is 0x906E).
Byte 10 carries the CRC's bits 7 to 0 and byte 11 its bits 15 to 8.
The first frame committed on a flow after its table entry is written carries
the sequence number written (see the scheduler registers for when a frame is
committed).

Register ring
-------------

Five nodes sit on the ring: node 0 in the top and nodes 1 to 4 in slices 0 to
3.
Words enter at ``ring_in`` of the top, pass node 0, then slices 0 to 3, and
return through node 0 to ``ring_out``.
Each node registers the words it passes on, so each node adds one
``ring_clk`` cycle.

A message is two words in consecutive cycles with ``ring_in_valid`` high: a
header and a data word.
A single valid word, or a valid word after a gap of one cycle, starts a new
message.

.. list-table:: Ring message header
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[31:30]``
     - Command
     - 01 read, 10 write; 00 and 11 are passed on and never acted on
   * - ``[29:27]``
     - Node
     - 0 to 4
   * - ``[26]``
     - Response
     - 0 in a request, 1 in a response
   * - ``[25:24]``
     - Status
     - In a response: 00 done, 01 busy, 10 error (no such register)
   * - ``[23:16]``
     - Reserved
     - Passed on unchanged
   * - ``[15:0]``
     - Register address
     - A 32-bit register each

The data word carries the write data in a write request, and in a response
the read data or the written data.
A request whose node field names a node is taken by that node and not passed
on.
When the access ends, the node sends the response message in its place:
the same header with the response bit set and the status filled in.
Every other message passes through a node unchanged, apart from the node field
in the slices.

The four slices are identical, so a slice knows its place only from the node
field.
A slice takes a request whose node field is 1 at its ``ring_in``, and passes
every header on with the node field one less (modulo 8), its own response
included.
Node 0 adds 4 to the node field of each header that returns from slice 3, so
every message leaves ``ring_out`` of the top with the node field it entered
with.
A slice tested alone therefore answers requests to node 1, with the node field
0 in its response.

You must keep one request on the ring at a time, and send the next one only
after the previous response has come back to ``ring_out``.
A message that reaches a node while the node holds a request may be lost.

A node reaches its level's ``clk``-side registers through a four-phase request
and acknowledge handshake, with the address and data held while the request
is high.
The ``clk`` side starts an access only for a request that is still high when
it copies the request, so a reset of either side ends a handshake and never
starts an access, and no access mixes two requests.
The node answers busy, without starting an access, while that level's
``clk`` side is in reset or in its initialization sweep, and it abandons a
request and answers busy if that happens during the access.
A read of an address that no register decodes, or a write to a read-only
register, answers error; such a write changes nothing.

Register map
------------

Registers are 32 bits wide and addressed per node.
Bits not listed read 0 and ignore writes.
Counters are 32 bits, count up and wrap.
Counters are read through snapshots: a write of 1 to ``SNAPSHOT`` copies
every counter of the node at one ``clk`` edge, and counter reads return those
copies until the next snapshot.

Tables in memories are reached indirectly: you write the entry's fields to
data registers and its index to a command register, and the command is carried
out in a free slot of that memory's schedule.
The command register's busy bit stays 1 until it has been, and a new command
written while busy answers busy on the ring and is not taken.
A ring write of configuration fields (rate, depth, DSID, quantum) enters the
datapath pipeline as an operation of its own.
It changes only the configuration fields, and the running fields (tokens,
last-update time, sequence number, deficit) keep the values the datapath gives
them, so neither write undoes the other.

.. list-table:: Address ranges
   :header-rows: 1

   * - Node
     - Addresses
     - Unit
   * - 0 to 4
     - 0x0000 to 0x00FF
     - Common: identity, status, snapshot
   * - 0
     - 0x0100 to 0x01FF
     - Ingress and parser
   * - 0
     - 0x0200 to 0x02FF
     - Classifier
   * - 0
     - 0x0300 to 0x03FF
     - Dispatch
   * - 1 to 4
     - 0x0100 to 0x01FF
     - Shaper and admission
   * - 1 to 4
     - 0x0200 to 0x02FF
     - Queue manager
   * - 1 to 4
     - 0x0300 to 0x03FF
     - Scheduler and header insertion

.. include:: regs/common.rst
.. include:: regs/top.rst
.. include:: regs/slice_front.rst
.. include:: regs/slice_queue.rst
.. include:: regs/slice_sched.rst

Test
----

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns.
Each level has four chains on ``clk`` and one on ``ring_clk``.
At the top, chain ``k`` runs from ``scan_in[k]`` through the top's own
registers and then slices 0 to 3 in order to ``scan_out[k]``.
The scan flops give only an inverted output, so a chain may invert, and the
chain description written by the flow gives each chain's length and inversion.
A chain on ``clk`` holds at most 16,384 flops and the chain on ``ring_clk`` at
most 2,048, so a bit shifted in leaves ``scan_out`` within that many edges of
its clock.
``scan_out`` is held low while ``scan_en`` is low.
