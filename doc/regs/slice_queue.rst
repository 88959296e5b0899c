Nodes 1 to 4: queue manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue manager has no settings.
Its registers show how full the packet buffer is and count the frames that
pass through it.
``QUEUE_FREE`` counts cells that hold no frame's words, so it can run ahead of
the front's ``FREE_CELLS``, which also counts the cells of admitted frames
that have not arrived yet.

.. list-table:: Nodes 1 to 4, 0x0200 to 0x02FF
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0200
     - ``QUEUE_FREE``
     - r
     - ``[8:0]`` cells that hold no frame's words
     - 256
   * - 0x0201
     - ``QUEUE_LOW``
     - s
     - ``[8:0]`` fewest free cells between the last two snapshots
     - 256
   * - 0x0280
     - ``ENQUEUED``
     - s
     - ``[31:0]`` frames written into the buffer
     - 0
   * - 0x0281
     - ``DEQUEUED``
     - s
     - ``[31:0]`` frames dequeued by the scheduler
     - 0
   * - 0x0282
     - ``CELL_WAITS``
     - s
     - ``[31:0]`` cycles in which a word from the front waited for a free
       cell
     - 0

``QUEUE_LOW`` restarts from ``QUEUE_FREE`` at each snapshot, so each copy
gives the fewest free cells seen since the snapshot before.
Per-flow queue state is not readable from the ring, because the flow table's
four slots belong to enqueue and dequeue at full rate.
