Equivalence of the placed levels
================================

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

Both levels now prove.
``make equiv-top`` proves the placed top with the four slices as boxes, which
are compared at their pins, and both targets are part of the landing checks.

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

.. list-table:: Both levels at the current RTL, 4 threads
   :header-rows: 1

   * - Level
     - Outputs
     - Box pins
     - Register bits, RTL and netlist
     - Proof
     - Whole target from synthesis
   * - slice
     - 113
     - 538
     - 12,188 and 12,124
     - 24 s
     - about 2 minutes
   * - top
     - 342
     - 880
     - 7,677 and 7,697
     - 15 s
     - about 2 minutes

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

At the top, the stitched chains reach each slice's ``scan_in`` through the
top's own flops and lockup latches, where the RTL connects ``scan_in`` to the
top's port and each slice's ``scan_out`` to the next slice.
The first top job therefore failed at ``u_slice0.scan_in[4]``.
Removing these pins from both designs did not serve either, because the
checker then rejected the synthesis stages as hints and its search ran out
after 9 minutes.
The job now wires the slices' ``scan_in`` in the copy of the netlist as the
RTL does.
With ``scan_en`` held at 0 no slice reads ``scan_in`` (the slice's own proof
leaves it free), so this changes no function.
The 20 lockup latches are then left without a reader, and the checker reports
them as registers that nothing depends on.

Bad inputs
----------

The check was run on four netlists with one cell changed, with the same job.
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
   * - Top: ``ingress_ready`` driven through a buffer in place of an
       inverter
     - not equivalent, with a trace at ``ingress_ready``
     - 145 s

A fault can end without an answer, as two of these did, and that also fails
the step.
These runs are not part of the landing checks.

Not checked
-----------

* Glitches on clocks and resets, which the checker does not look for in a
  design with two clocks, and the scan path, which is held off.
