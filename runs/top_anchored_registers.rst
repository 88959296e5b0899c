Dispatch stages and ingress registers held in place
===================================================

In run ``place_3`` the top met timing, but the placer had ignored the plan
for the dispatch bus.
Each slice has a dispatch stage (``g_stage[N]``) meant to sit right above its
dispatch pins, so that the long wire runs from the frame FIFO to the stage and
only a short one from the stage into the slice.
All four stages landed near the frame FIFO instead, and the floorplan check,
extended for this, failed on them:

.. code-block:: text

   check_floorplan: dpe_top: FAIL 0 of 268 dispatch stage 0 cells within 20 um above u_slice0
   check_floorplan: dpe_top: FAIL 159 of 268 dispatch stage 2 cells within 20 um above u_slice2
   check_floorplan: dpe_top: FAIL 0 of 268 dispatch stage 3 cells within 20 um above u_slice3
   check_floorplan: dpe_top: FAIL 77 of 82 ingress cells within 20 um of their pins

Cause
-----

The stage has as many wires to the bus as to its slice, so placement drew it
to wherever the bus's other loads were.
With the constraints' 500 ps at the slice pins there was slack either way,
so timing-driven placement had no reason to move it.
The ``ingress_ready`` register sat 43 um from its pin for the same reason.

Fix
---

The top floorplan puts each stage's registers in an inclusive region over the
middle half of its slice, 10.8 um tall, and the ingress registers in the
strip between the classifier's ways and the north edge.
The regions are small, so the rest of the logic keeps its rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage cells above their slice
     - Ingress cells near their pins
     - Top WNS (ps)
     - Overflow
   * - ``place_3``
     - 427 of 1,072
     - 77 of 82
     - +129.6
     - 0.0991
   * - ``place_4``
     - 1,072 of 1,072
     - 82 of 82
     - +126.6
     - 0.0921

The RTL moved between the runs as well, so the slack change is not the
regions' alone.
