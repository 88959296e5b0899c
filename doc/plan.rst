Emuwren-DPE specification
=========================

Emuwren-DPE takes Ethernet frames from the MAC cluster of the Remote MACPHY
node chip, classifies each frame to one of 1,024 downstream service flows and
hands it to one of four slices, one for each RF port.
A slice polices the flow's rate, queues the frame in its packet buffer,
schedules it onto one of 32 SC-QAM or 2 OFDM channels, adds the DOCSIS MAC
header with the downstream service extended header and sends it to its
modulator port.
The block closes on ASAP7 under the yield-approved cell list at 900 MHz at the
slow corner (SS, 0.63 V, 100 C).

The pins, protocols and registers are given in :doc:`interface`.
This document gives the design behind them: the levels, the units and their
pipelines, the memories and their schedules, and the floorplan, clocking and
power that the layout is built from.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed as
     - Own cells, estimate
     - Macros
   * - slice
     - ``dpe_slice``
     - ``u_slice0`` to ``u_slice3`` in ``dpe_top``, all R0, west to east
     - 24,000
     - 6 ``fakeram_256x64``, 1 ``fakeram7_256x32``, 1 ``fakeram7_256x34``
   * - top
     - ``dpe_top``
     - the block
     - 15,000
     - 4 ``fakeram_256x64``, 4 ``dpe_slice``

The sizing parameter is ``BONDING_GROUPS`` in ``dpe_pkg``, the number of
bonding groups per slice, from 4 to 16.
Throughput does not depend on it.

Unit boundaries
---------------

Every unit runs on ``clk`` with a synchronous, active-high ``reset`` from its
level's reset synchronizer.
A unit that owns a table sweeps it after reset and raises ``init_done`` when
the sweep ends.
Its level ANDs these into ``ready``, which every unit receives.
Units with registers have a register port from their level's register block:

.. list-table:: Register port of a unit
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - ``csr_valid``
     - in
     - One-cycle pulse: an access starts; at most one is outstanding
   * - ``csr_write``
     - in
     - 1 for a write
   * - ``csr_addr[7:0]``
     - in
     - Register offset within the unit's 256-register range
   * - ``csr_wdata[31:0]``
     - in
     - Write data
   * - ``csr_done``
     - out
     - One-cycle pulse: the access has ended, any number of cycles after ``csr_valid``
   * - ``csr_rdata[31:0]``
     - out
     - Read data, with ``csr_done``
   * - ``csr_status[1:0]``
     - out
     - With ``csr_done``: 00 done, 01 busy, 10 error
   * - ``snapshot``
     - in
     - One-cycle pulse: copy every counter into its read copy

The slice's units connect as below.
Flow, group and length fields are valid with the start word or with the
event's valid.

.. list-table:: Slice unit connections
   :header-rows: 1

   * - From
     - To
     - Signals
     - Function
   * - front
     - queue manager
     - ``enq_valid``, ``enq_ready``, ``enq_data[63:0]``, ``enq_start``, ``enq_end``, ``enq_bytes[10:0]``, ``enq_flow[7:0]``, ``enq_group[3:0]``
     - Words of admitted frames only, in order
   * - queue manager
     - front
     - ``rel_valid``, ``rel_group[3:0]``, ``rel_cells[6:0]``
     - Cells of a dequeued frame returned to the free map
   * - queue manager
     - scheduler
     - ``head_valid``, ``head_flow[7:0]``, ``head_group[3:0]``, ``head_bytes[10:0]``
     - A flow's next frame is complete and first in its queue
   * - scheduler
     - queue manager
     - ``deq_valid``, ``deq_ready``, ``deq_flow[7:0]``
     - Dequeue the announced head frame of a flow
   * - queue manager
     - header insertion
     - ``rd_valid``, ``rd_ready``, ``rd_data[63:0]``, ``rd_start``, ``rd_end``, ``rd_bytes[10:0]``
     - Words of dequeued frames, in dequeue order

.. toctree::
   :maxdepth: 1

   plan/budgets
   plan/top_units
   plan/classifier_hash
   plan/front
   plan/queue
   plan/sched
   plan/ring
   plan/floorplan
   plan/checks
