Equivalence of the placed slice
===============================

``make equiv-slice`` proves the placed, stitched slice netlist against a
reference written from the RTL, with ``scan_en`` and ``test_mode`` held at 0,
both resets applied for four cycles, both clocks listed, the taps dropped and
the synthesis stages as hints.
It was run twice on a placed slice from the RTL just after run ``place_2``,
and neither run gave a proof.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - No reset named
     - inconclusive: no relation between the registers found
     - under a minute
   * - Both resets named
     - inconclusive: the 1,200 s budget ran out, 5,123 reference registers
       left unknown
     - 1,154 s

Cause
-----

Not settled.
The checker reported about 60 reference registers without a partner, all with
generated names, and some outputs (``mod_last_bytes``) whose cones it could
not pair.
Its closing note suggests that the reset leaves registers unset, and that
the proof may hold if they may take any value after the reset.
The placed netlist has passed through repair (resizing, buffering and pin
swaps), which the synthesis hints do not describe.

Next
----

Prove the synthesized netlist first, to tell a synthesis difference from one
that placement made, then give unset registers a free start after reset.
Until then the landing target's equivalence step fails.
