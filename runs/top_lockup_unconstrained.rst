Lockup latches untimed at the top
=================================

With the specification's constraints in (run ``place_3``), the top's
placement stopped on its own check for timing ends without constraint:

.. code-block:: text

   Warning: There are 15 unconstrained endpoints.
     scan_lockup_0_u_slice1/D
     scan_lockup_0_u_slice2/D
     ...
     scan_lockup_4_u_slice3/D

Cause
-----

These are the lockup latches between slices, whose data pins read the
previous slice's ``scan_out``.
The slice's timing view was written in the functional mode, where
``scan_en`` is held at 0.
Each ``scan_out`` is then a constant inside the slice, so the view has no arc
to it, and the latch behind it has no arrival to time.
Sign-off's own check of constrained ends would fail the same way.

Fix
---

The view is now written with ``scan_en`` free (the driving cells stay out as
before).
It keeps every functional arc and adds the scan arcs, so the top times each
lockup latch from its slice's last scan flop.
The top's functional mode still holds ``scan_en`` at 0 on its own logic.

.. list-table::
   :header-rows: 1

   * - View
     - Unconstrained ends at the top
     - Top placement
   * - ``scan_en`` held at 0
     - 15
     - stopped after global placement
   * - ``scan_en`` free
     - 0
     - see ``runs.csv``, run ``place_3``
