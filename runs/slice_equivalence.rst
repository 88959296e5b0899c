Equivalence of the placed slice
===============================

``make equiv-slice`` proves the placed, stitched slice netlist against a
reference written from the RTL.
The job holds ``scan_en`` and ``test_mode`` at 0, applies both resets for
four cycles, lists both clocks, drops the taps and takes the synthesis
stages as hints.
Registers are free, so the checker pairs them by name or behaviour and then
proves each pair from the reset on.
The step fails unless the checker answers equivalent, so an undecided run
fails too.

Result
------

The slice now proves.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Wall time
   * - x of the RTL must be matched (before)
     - inconclusive, 600 s budget spent, 5,362 reference registers unknown
     - 592 s
   * - x of the RTL is a don't-care (after), 8 bonding groups
     - equivalent
     - 20 s
   * - The same, at the current RTL with 4 bonding groups
     - equivalent
     - 24 s

The last run used 4 threads, 54 s of CPU and 1.5 GB.
It compared 113 outputs and 538 macro pins, with 12,188 register bits in the
reference and 12,124 in the netlist.

Cause
-----

The reference keeps every x that the RTL can produce, and the job asked the
netlist to agree with the reference whatever value each x took.
The reference's findings name two kinds:

* Reads past an array's end, where an index is wider than its array. The
  group index has 4 bits over 8 or 4 groups (``current_flow[chosen]`` and
  five more in the scheduler, ``channel_set`` in the egress registers), and
  the channel index has 6 bits over 34 channels (``credit`` in the credit
  counters and the egress registers).
* Cases that match nothing, such as the register blocks' read data.

Synthesis may give any value there, so the netlist could only pass if the
checker proved that no reachable state makes such a read.
Its search for that never settled, so the registers behind these reads stayed
unknown until the budget ran out.

The 64 reference registers without a partner are not the cause.
Nothing reads them, so synthesis removes them as unused, and the checker
proves the outputs without them.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Why nothing reads it
   * - ``u_queue.u_read.flight_start``, ``flight_bytes``
     - 12
     - the egress unit does not use ``rd_start`` or ``rd_bytes``
   * - ``u_queue.u_read.u_words.entries``
     - 48
     - the same fields in the output buffer
   * - ``u_front.u_shaper.phase[1]``, ``read_entry[63:62]``
     - 3
     - unused bits
   * - ``u_queue.u_lists.link_data[31]``
     - 1
     - unused bit

Fix
---

The job now lets an x of the RTL stand for any value, which is what the RTL
states there.
Note that a fault in logic that only an out-of-range index reaches is
therefore not found by this check.
The search budget is cut from 600 s to 300 s.

A paired job (one register to one, compared cycle by cycle) was tried and
does not serve, because the reference names each register as a word and the
netlist names its bits, so no register pairs.

Bad inputs
----------

The check was run on three netlists with one cell changed, with the same job.
Each one failed.

.. list-table::
   :header-rows: 1

   * - Change
     - Verdict
     - Wall time
   * - ``verdict_valid`` driven through an inverter in place of a buffer
     - not equivalent, with a trace at ``verdict_valid``
     - 272 s
   * - ``mod_data[5]`` driven through a buffer in place of an inverter
     - no answer, budget spent
     - 300 s
   * - One XOR of the header queue's entry made an XNOR
     - no answer, budget spent
     - 840 s (900 s budget)

A fault can end without an answer, as the last two did, and that also fails
the step.
These runs are not part of the landing checks.

Not checked
-----------

* Glitches on clocks and resets, which the checker does not look for in a
  design with two clocks, and the scan path, which is held off.
* The top. A job with the slices as black boxes fails, because the stitched
  chains reach each slice's ``scan_in`` through the top's own segment and its
  lockup latches, where the RTL connects ``scan_in`` directly. Removing those
  pins from both designs makes the checker reject the synthesis stages as
  hints, and the search then ran out after 9 minutes. ``make equiv-top``
  does not exist yet.
