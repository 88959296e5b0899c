Equivalence of the placed slice
===============================

``make equiv-slice`` proves the placed, stitched slice netlist against a
reference written from the RTL, with ``scan_en`` and ``test_mode`` held at 0,
both resets applied for four cycles, both clocks listed, the taps dropped and
the synthesis stages as hints.
It was run twice on a placed slice from the RTL just after run ``place_2``,
and once on a synthesized slice from a copy of the RTL taken for the purpose.
No run gave a proof.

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
   * - Synthesized netlist, not placed, both resets named, registers free
       after reset
     - inconclusive: the budget ran out again, with the same 60 reference
       registers unpaired
     - 1,200 s

Cause
-----

Not settled.
The synthesized netlist fails the same way as the placed one, so placement
is not the cause.
In every run about 60 registers of the reference have generated names and
find no partner in the netlist, and 67 compare points rest on them.
Giving unset registers a free start after reset did not help.

Next
----

Find the RTL constructs behind the unnamed reference registers (the
checker's findings file lists them), and name or pair them.
Until then the landing target's equivalence step fails.
