Every node: common registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every node, in the top and in each slice, has the same four registers at the
start of its address space.
They sit on the ``clk`` side, so they answer busy like the unit registers
while the level's ``clk`` side is in reset or in its initialization sweep, and
a ``clk`` reset returns them to their reset values.
A ring reset leaves them unchanged.

Any other address from 0x0004 to 0x00FF, and any address above 0x03FF, answers
error.
A write to ``IDENTITY`` or ``STATUS`` answers error and changes nothing.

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
     - 0x4450_0800 in the top and 0x4450_0801 in a slice, with 8 bonding
       groups
   * - 0x0001
     - ``STATUS``
     - r
     - ``[0]`` ``INIT_DONE``: the level's initialization sweep has ended
     - 0
   * - 0x0002
     - ``SNAPSHOT``
     - w
     - ``[0]`` write 1 to copy every counter of the node at one ``clk`` edge;
       reads 0
     - 0
   * - 0x0003
     - ``SCRATCH``
     - rw
     - ``[31:0]`` any value, with no effect on the design
     - 0

Note that a read of ``STATUS`` that answers done always gives ``INIT_DONE``
as 1, because the node answers busy until the sweep has ended.
A write of 0 to ``SNAPSHOT`` answers done and copies nothing.
Use ``SCRATCH`` to check the ring path to a node, and to tell a ``clk`` reset
of a level (which clears it) from a ring reset (which does not).
