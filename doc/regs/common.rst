Nodes and common registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request passes the nodes in the order below, and its response returns to
``ring_out`` through the rest of the ring and node 0.

.. list-table:: Nodes in ring order
   :header-rows: 1

   * - Order
     - Node
     - Instance
     - Registers
     - ``IDENTITY``
   * - 1
     - 0
     - ``dpe_top``
     - Common, ingress and parser, classifier, dispatch
     - 0x4450_0400
   * - 2
     - 1
     - ``u_slice0``
     - Common, shaper and admission, queue manager, scheduler and header
       insertion
     - 0x4450_0401
   * - 3
     - 2
     - ``u_slice1``
     - As node 1
     - 0x4450_0401
   * - 4
     - 3
     - ``u_slice2``
     - As node 1
     - 0x4450_0401
   * - 5
     - 4
     - ``u_slice3``
     - As node 1
     - 0x4450_0401

The identities are those of the design as built, with ``BONDING_GROUPS`` = 4.

Every register of every node is held on the ``clk`` side of its node, so all
of them belong to the ``clk`` domain.
``rst_n`` returns them to the reset values in the tables, and ``ring_rst_n``
leaves them unchanged.
The ring side of a node holds nothing that you can address.

Access and answers
^^^^^^^^^^^^^^^^^^

.. list-table:: Access codes
   :header-rows: 1

   * - Code
     - Read
     - Write
   * - ``r``
     - The present value
     - Error, nothing changes
   * - ``rw``
     - The value last written, or loaded by a read command where the table
       says so
     - Sets the listed bits
   * - ``w``
     - 0
     - Acts as the table gives
   * - ``s``
     - The copy taken at the last ``SNAPSHOT`` write of the node, or the reset
       value before the first
     - Error, nothing changes

Every counter is 32 bits wide, counts one for each event and wraps to 0 after
0xFFFF_FFFF.
A read never clears a counter, and only ``rst_n`` does.
A ``SNAPSHOT`` write copies every ``s`` register of its node at one ``clk``
edge, so the copies you then read belong together.

.. list-table:: Answers
   :header-rows: 1

   * - Request
     - Status
     - Effect
   * - A read, or a write that the access code allows
     - done (00)
     - A read returns the value, a write returns its own data word
   * - Any address that no register decodes: the gaps in each table,
       0x0004 to 0x00FF, and 0x0400 to 0xFFFF
     - error (10)
     - Nothing changes, and a read returns 0
   * - A write to an ``r`` or ``s`` register
     - error
     - Nothing changes
   * - A write of a value that the register refuses (given with the
       register)
     - error
     - Nothing changes
   * - Any access while the level's ``clk`` side is in reset or in its
       initialization sweep
     - busy (01)
     - No access starts
   * - A write to a table's data or command register while its command runs
     - busy
     - The write is not taken
   * - A request that meets a node holding another request, or a ring reset
     - none
     - The message is lost

Every answer to a write carries the write's own data word, and a busy answer
to a read carries the read request's data word.

A table command ends within 12 ``clk`` cycles of its write.
At the stated clocks the next request reaches the ``clk`` side later than
that, because the handshake alone crosses the clocks four times, so a table
register does not answer busy there.
The busy answer and the busy bits still hold for any other ratio of the
clocks.

Common registers
^^^^^^^^^^^^^^^^

.. list-table:: Every node, 0x0000 to 0x00FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``IDENTITY``
     - r
     - ``[31:16]`` 0x4450, ``[15:8]`` bonding groups per slice
       (``BONDING_GROUPS``), ``[7:0]`` level: 0x00 top, 0x01 slice
     - 0x4450_0400 in the top, 0x4450_0401 in a slice
   * - 0x0001
     - ``STATUS``
     - r
     - ``[0]`` ``INIT_DONE``: the level's initialization sweep has ended
     - 1 whenever it can be read
   * - 0x0002
     - ``SNAPSHOT``
     - w
     - ``[0]`` write 1 to copy every ``s`` register of the node at one ``clk``
       edge
     - 0
   * - 0x0003
     - ``SCRATCH``
     - rw
     - ``[31:0]`` any value, with no effect on the design
     - 0

A write to ``SNAPSHOT`` with bit 0 clear answers done and copies nothing.
Use ``SCRATCH`` to check the ring path to a node, and to tell a ``clk`` reset
of a level (which clears it) from a ring reset (which does not).

Around a reset
^^^^^^^^^^^^^^

The ring side sees the end of the initialization sweep through a two-stage
synchronizer.
A request whose header reaches the node before the sweep has ended is
answered busy, and one whose header reaches it at the second ``ring_clk``
edge after the end, or later, is served.
At the first edge it can be answered either way.
In a slice the sweep ends at the ``clk`` edge at which ``mod_credit_init``
rises.

``ring_rst_n`` ends in each node two or three ``ring_clk`` edges after the pin
rises.
A request whose header the first node samples at the fourth edge or later is
served, and an earlier one may be lost.
The data word of a lost request then travels as a message of its own and
returns alone at ``ring_out``, so keep its bits ``[31:30]`` at 00 or 11 if it
must not be taken as a request.
