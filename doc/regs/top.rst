Node 0: ingress and parser
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register in this range is a counter.

.. list-table:: Node 0, 0x0100 to 0x01FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0100
     - ``WORDS``
     - s
     - ``[31:0]`` words taken at the ingress port
     - 0
   * - 0x0101
     - ``FRAMES``
     - s
     - ``[31:0]`` start words
     - 0
   * - 0x0102
     - ``LENGTH_DROPS``
     - s
     - ``[31:0]`` frames dropped because ``ingress_bytes`` lies outside 32
       to 2,000
     - 0
   * - 0x0103
     - ``MALFORMED``
     - s
     - ``[31:0]`` frames in range whose word count disagrees with
       ``ingress_bytes``, or that a start cut short
     - 0
   * - 0x0104
     - ``STRAY_WORDS``
     - s
     - ``[31:0]`` words outside a frame, ignored
     - 0

Node 0: classifier
~~~~~~~~~~~~~~~~~~

The four ways and the overflow table are reached through ``COMMAND``.
To write an entry, you write the key to ``KEY_LOW`` and ``KEY_HIGH``, the
flow and valid bit to ``ENTRY``, and then the table, index and write bit to
``COMMAND``.
To read one, you write ``COMMAND`` with the write bit 0, wait until its busy
bit reads 0, and read the three data registers.
``INDEXES`` gives the index of the key in the data registers for each way, so
that you can choose a way with a free index.

A way stores only key bits ``[60:8]``.
Its entry matches a key only when the index it was written at is the key's
index in that way, so write a way entry at the index that ``INDEXES`` gives.
A read of a way entry rebuilds key bits ``[7:0]`` from the index.

.. list-table:: Node 0, 0x0200 to 0x02FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0200
     - ``KEY_LOW``
     - rw
     - ``[31:0]`` key bits ``[31:0]``
     - 0
   * - 0x0201
     - ``KEY_HIGH``
     - rw
     - ``[28:0]`` key bits ``[60:32]``
     - 0
   * - 0x0202
     - ``ENTRY``
     - rw
     - ``[31]`` valid, ``[9:0]`` flow number
     - 0
   * - 0x0203
     - ``COMMAND``
     - rw
     - ``[31]`` busy (read only), ``[16]`` write, ``[10:8]`` table (0 to 3
       way, 4 overflow), ``[7:0]`` index
     - 0
   * - 0x0204
     - ``INDEXES``
     - r
     - ``[8w+7:8w]`` index of the key in the data registers in way ``w``
     - 0, the indexes of the all-zero key
   * - 0x0210
     - ``HITS``
     - s
     - ``[31:0]`` lookups that found the key
     - 0
   * - 0x0211
     - ``MISSES``
     - s
     - ``[31:0]`` lookups that did not, frames dropped
     - 0
   * - 0x0212
     - ``OVERFLOW_HITS``
     - s
     - ``[31:0]`` lookups that found the key in the overflow table
     - 0

A ``COMMAND`` write starts the command and sets the busy bit.
A write command copies the data registers into the entry, and a read command
loads them from the entry when it ends.
A command to the overflow table is carried out at once, and a read of an
invalid overflow entry loads 0 into every field.
A lookup and a write command that meet are in free order, because the ring
does not show the ``clk`` cycle in which a command is carried out.
A frame whose lookup falls in that cycle may find the entry as it was or as
written, and every frame taken after the command's response has come back
finds it as written.
A way command takes a ``clk`` cycle in which no lookup is made, and ends
within three cycles.
The data registers and ``COMMAND`` answer busy to a write while a command
runs.
A ``COMMAND`` write with table 5 to 7, or table 4 and an index of 40 or more,
answers error and leaves ``COMMAND`` and the data registers unchanged.

Node 0: dispatch
~~~~~~~~~~~~~~~~

Every register in this range is a counter.
``N`` is the port, 0 to 3.

.. list-table:: Node 0, 0x0300 to 0x03FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0300 + N
     - ``DISPATCHED_N``
     - s
     - ``[31:0]`` frames sent to slice ``N``
     - 0
   * - 0x0304 + N
     - ``CONFORMING_N``
     - s
     - ``[31:0]`` verdicts of slice ``N`` with ``verdict_conform`` 1
     - 0
   * - 0x0308 + N
     - ``DROPPED_N``
     - s
     - ``[31:0]`` verdicts of slice ``N`` with ``verdict_conform`` 0
     - 0
   * - 0x030C
     - ``CUT_FRAMES``
     - s
     - ``[31:0]`` frames whose fault was found after they began to leave,
       sent cut or filled to their stated length
     - 0
