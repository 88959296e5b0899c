Egress idle cycle after a four-cell frame
=========================================

The slice run ``length_steps`` sends frames of 33, 34, 36, 48, 64, 65, 96
and 100 bytes in turn from one power-up, each length with a backlog and then
with ingress at full rate (design review C9).
On release 1.0.1 the first egress window of 100-byte frames read 0.9988 words
per cycle: the modulator port was idle in cycle 24,065 while five admitted
frames were complete and had credit on a channel of their group.

Cause
-----

A trace of the read path (``dpe_queue_read``) and of header insertion around
that cycle shows the port wait on the bank reads, not on a decision or a
credit.
A 100-byte frame takes four cells of 4, 4, 4 and 1 words.
While its cells filled the four-entry cell buffer, the link walk of the next
frame could not push its own cells.
Once room came (cycle 24,056), the walk pushed the next frame's second cell
and asked for the link of that cell, and the request waited four cycles for a
slot of the link memory that the writer, the enqueue and the dequeue did not
use.
When the last word of the 100-byte frame was read (cycle 24,060), the buffer
held two cells of the next frame, one short of the three that the reader's
start rule asks for, so no bank was read in cycles 24,061 and 24,062, the
four-word output buffer ran dry and header insertion found no word to start
the next frame with.

.. list-table:: Read path and header insertion, release 1.0.1
   :header-rows: 1

   * - Cycle
     - Walk (link read asked / granted / data)
     - Cells queued
     - Reader
     - Output buffer words
     - Port
   * - 24,056
     - asked (third cell's link)
     - 3
     - reading, 5 words left
     - 2
     - word
   * - 24,060
     - granted
     - 3
     - last word of the frame
     - 2
     - word
   * - 24,061
     - waiting
     - 2
     - idle, start rule not met
     - 2
     - word
   * - 24,062
     - data, third cell pushed
     - 2
     - idle, start rule not met
     - 2
     - word
   * - 24,063
     - last cell pushed
     - 3
     - first word of the next frame
     - 1
     - word
   * - 24,064
     - first cell of the frame after
     - 4
     - reading
     - 0
     - last word of the frame, no word to start the next
   * - 24,065
     -
     - 4
     - reading
     - 1
     - idle

Fix
---

The cell buffer has eight entries in place of four, so that it holds two
frames of four cells and the next frame's walk no longer waits on it.
``cell_count`` and ``last_cells`` grow to four bits.
Nothing else changes, and the slice's ports stay as they were.

With the fix, ``length_steps`` gives 1.0000 in every window, and ``lengths``,
``length2000``, ``workload`` and ``back_to_back`` still pass (optimization-free
builds of the testbench, run by hand).
