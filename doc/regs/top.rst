Node 0: ingress and parser
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register in this range is a read-only counter.
A write answers error.

.. list-table:: Node 0, 0x0100 to 0x01FF
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x0100
     - ``WORDS``
     - Words taken at the ingress port
   * - 0x0101
     - ``FRAMES``
     - Start words
   * - 0x0102
     - ``LENGTH_DROPS``
     - Frames dropped because ``ingress_bytes`` lies outside 32 to 2,000
   * - 0x0103
     - ``MALFORMED``
     - Frames in range whose word count disagrees with ``ingress_bytes``, or
       that a start cut short
   * - 0x0104
     - ``STRAY_WORDS``
     - Words outside a frame, ignored

Node 0: classifier
~~~~~~~~~~~~~~~~~~

The four ways and the overflow table are reached through ``COMMAND``.
To write an entry, you write the key to ``KEY_LOW`` and ``KEY_HIGH``, the
flow and valid bit to ``ENTRY``, and then the table, index and write bit to
``COMMAND``.
To read one, you write ``COMMAND`` with the write bit 0, wait until its busy
bit reads 0, and read the three data registers.
A write to a data register or to ``COMMAND`` while busy answers busy and is
not taken.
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
     - ``[8w+7:8w]`` index of the key in way ``w``
     - from the key
   * - 0x0210
     - ``HITS``
     - r
     - Lookups that found the key
     - 0
   * - 0x0211
     - ``MISSES``
     - r
     - Lookups that did not, frames dropped
     - 0
   * - 0x0212
     - ``OVERFLOW_HITS``
     - r
     - Lookups that found the key in the overflow table
     - 0

A ``COMMAND`` write with table 5 to 7, or table 4 and an index of 40 or more,
answers error and is not taken.
A command to the overflow table is carried out at once.
A read of an invalid overflow entry returns 0 in every field.
The command is carried out within three cycles of ``clk``, so the busy bit is
normally 0 again by the time you can read it.

Node 0: dispatch
~~~~~~~~~~~~~~~~

Every register in this range is a read-only counter.
``N`` is the port, 0 to 3.

.. list-table:: Node 0, 0x0300 to 0x03FF
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x0300 + N
     - ``DISPATCHED_N``
     - Frames sent to slice ``N``
   * - 0x0304 + N
     - ``CONFORMING_N``
     - Verdicts of slice ``N`` with ``verdict_conform`` 1
   * - 0x0308 + N
     - ``DROPPED_N``
     - Verdicts of slice ``N`` with ``verdict_conform`` 0
   * - 0x030C
     - ``CUT_FRAMES``
     - Frames whose fault was found after they began to leave, sent cut or
       filled to their stated length
