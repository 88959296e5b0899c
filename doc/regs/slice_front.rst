Nodes 1 to 4: shaper and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow's token bucket is one entry of the shaper's memory, reached through
``COMMAND``.
To set a flow's rate and depth, you write ``RATE`` and ``DEPTH`` and then
``COMMAND`` with the flow and the write bit.
To read an entry, you write ``COMMAND`` with the write bit 0, wait until its
busy bit reads 0, and read ``RATE``, ``DEPTH``, ``TOKENS`` and ``STAMP``.

A command first refills the bucket at the rate it had, exactly as a frame's
decision does, and then a write replaces the rate and depth.
The bucket's tokens and time stamp are never set from the ring.
A flow that has just been written therefore starts with the tokens it held,
which are 0 after a reset, and fills at its new rate.

.. list-table:: Nodes 1 to 4, 0x0100 to 0x01FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0100
     - ``RATE``
     - rw
     - ``[15:0]`` refill in 1/16 byte per time unit
     - 0
   * - 0x0101
     - ``DEPTH``
     - rw
     - ``[7:0]`` bucket depth in units of 1,024 bytes
     - 0
   * - 0x0102
     - ``TOKENS``
     - r
     - ``[23:0]`` tokens in 1/16 byte, two's complement, after the last read
       command's refill
     - 0
   * - 0x0103
     - ``STAMP``
     - r
     - ``[15:0]`` time count of the last read command
     - 0
   * - 0x0104
     - ``COMMAND``
     - rw
     - ``[31]`` busy (read only), ``[16]`` write, ``[7:0]`` flow
     - 0
   * - 0x0105
     - ``TIME_UNIT``
     - rw
     - ``[15:0]`` cycles of ``clk`` in one time unit, minus one
     - 0x07FF
   * - 0x0106
     - ``FREE_CELLS``
     - r
     - ``[8:0]`` cells not held by admitted frames
     - 256
   * - 0x0110 + g
     - ``GROUP_LIMIT_g``
     - rw
     - ``[8:0]`` most cells that bonding group ``g`` may hold
     - 256
   * - 0x0120 + g
     - ``GROUP_CELLS_g``
     - r
     - ``[8:0]`` cells that bonding group ``g`` holds
     - 0
   * - 0x0140 + k
     - ``FLOW_GROUPS_k``
     - rw
     - ``[4j+3:4j]`` bonding group of flow ``8k + j``, for ``j`` from 0 to 7
     - 0
   * - 0x0180
     - ``CONFORMING``
     - s
     - ``[31:0]`` frames admitted
     - 0
   * - 0x0181
     - ``TOKEN_DROPS``
     - s
     - ``[31:0]`` frames dropped because the bucket held less than their
       length
     - 0
   * - 0x0182
     - ``CELL_DROPS``
     - s
     - ``[31:0]`` frames dropped for want of free cells, with enough tokens
     - 0
   * - 0x0183
     - ``GROUP_DROPS``
     - s
     - ``[31:0]`` frames dropped by their group's limit, with enough tokens
       and free cells
     - 0

``g`` runs from 0 to ``BONDING_GROUPS`` - 1 and ``k`` from 0 to 31.
A ``COMMAND`` write starts the command and sets the busy bit, and the busy
bit falls within 12 cycles of ``clk``.
A read command loads ``RATE``, ``DEPTH``, ``TOKENS`` and ``STAMP`` from the
entry when it ends, and a write command loads nothing.
``RATE``, ``DEPTH`` and ``COMMAND`` answer busy to a write while a command
runs.
A ``FLOW_GROUPS_k`` write that names a group of ``BONDING_GROUPS`` or more in
any of its eight fields answers error and changes none of its eight flows.
A frame dropped for more than one reason counts once, under the first reason
in the order of the table.

A time unit lasts ``TIME_UNIT`` + 1 cycles, from 8 to 65,536.
A write of less than 7 is taken as 7, and reads back as 7.
A write restarts the unit, so the next step of the time count comes
``TIME_UNIT`` + 1 cycles after the write.

A flow's group can be changed under traffic.
A frame keeps the group that it was admitted under, which travels with it
through the queue, so its cells return to that group's count and it is sent
by that group on a channel of that group's set.
Frames admitted after the write take the new group.
The flow moves to the new group in the scheduler when its first such frame
becomes the head, and its frames leave in order throughout.
Lowering ``GROUP_LIMIT_g`` below ``GROUP_CELLS_g`` drops the group's frames
until its count falls below the new limit.
