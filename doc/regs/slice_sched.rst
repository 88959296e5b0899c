Nodes 1 to 4: scheduler and header insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow's DSID, sequence number, quantum and deficit are one entry of the
flow table, reached through ``FLOW_COMMAND``.
To set a flow's DSID and quantum, you write ``FLOW_DSID`` and
``FLOW_QUANTUM`` and then ``FLOW_COMMAND`` with the flow and operation 2.
Operation 3 also sets the sequence number from ``FLOW_SEQUENCE``, so the
flow's next frame carries that number.
To read an entry, you write ``FLOW_COMMAND`` with operation 1, wait until its
busy bit reads 0, and read the four field registers.

The deficit is never set from the ring, and operation 2 leaves the sequence
number as the datapath left it.
The scheduler commits a frame to its channel, and takes its credit, its DSID
and its sequence number, at most four frames of the slice before the frame
starts on the port.
A frame committed before a write command is carried out carries the old DSID,
and every frame committed after it the new one.
A frame queued without credit is committed only when credit comes, so it
carries the DSID in force then.

.. list-table:: Nodes 1 to 4, 0x0300 to 0x03FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0300
     - ``FLOW_COMMAND``
     - rw
     - ``[31]`` busy (read only), ``[17:16]`` operation (1 read, 2 write DSID
       and quantum, 3 write DSID, quantum and sequence number), ``[7:0]`` flow
     - 0
   * - 0x0301
     - ``FLOW_DSID``
     - rw
     - ``[19:0]`` DSID
     - 0
   * - 0x0302
     - ``FLOW_SEQUENCE``
     - rw
     - ``[15:0]`` sequence number of the flow's next frame
     - 0
   * - 0x0303
     - ``FLOW_QUANTUM``
     - rw
     - ``[13:0]`` quantum in bytes
     - 0
   * - 0x0304
     - ``FLOW_DEFICIT``
     - r
     - ``[10:0]`` deficit in bytes that the flow keeps for its next visit,
       0 once a visit ends with no frame left or starts again in place
     - 0
   * - 0x0305
     - ``GROUPS``
     - r
     - ``[4:0]`` number of bonding groups, ``BONDING_GROUPS``
     - 4
   * - 0x0310 + 2g
     - ``GROUP_CHANNELS_LOW_g``
     - rw
     - ``[31:0]`` channels 0 to 31 (SC-QAM) that bonding group ``g`` may use
     - 0
   * - 0x0311 + 2g
     - ``GROUP_CHANNELS_HIGH_g``
     - rw
     - ``[1:0]`` channels 32 and 33 (OFDM) that bonding group ``g`` may use
     - 0
   * - 0x0340 + c
     - ``CREDIT_c``
     - r
     - ``[11:0]`` blocks of 64 bytes that channel ``c`` may still take
     - 0
   * - 0x0380
     - ``FRAMES_SENT``
     - s
     - ``[31:0]`` frames sent on the modulator port
     - 0
   * - 0x0381
     - ``WORDS_SENT``
     - s
     - ``[31:0]`` words sent on the modulator port, headers included
     - 0

``g`` runs from 0 to ``BONDING_GROUPS`` - 1 and ``c`` from 0 to 33.
A ``FLOW_COMMAND`` write starts the command and sets the busy bit, and the
busy bit falls within 12 cycles of ``clk``.
A read command loads the four field registers from the entry when it ends,
and a write command loads nothing, so the field registers hold the last read
entry or your own writes since.
``FLOW_COMMAND`` and the three writable field registers answer busy to a
write while a command runs.
A ``FLOW_COMMAND`` write with operation 0, or with operation 2 or 3 while
``FLOW_QUANTUM`` is below 2,000, answers error and is not taken.

``CREDIT_c`` is read live.
It counts the returns on the modulator port from the 17th cycle after
``mod_credit_init``, saturating at 4,095, and falls by the blocks of each
frame sent on the channel.

After reset every channel set is empty, so no frame leaves until you program
the channel sets and the flow table.
A group whose channel set is empty keeps its frames queued, and its cell
limit keeps it from taking the other groups' cells.
