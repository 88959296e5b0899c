Top timed through the scan feed-through
=======================================

The first placement of the top (run ``place_1``) ended 727.5 ps short, and
repair had turned a fifth of the cells into SLVT chasing it.
Every failing path ran from ``scan_en`` through each slice's ``scan_out``
gate to the top's ``scan_out``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
     865.15 v u_slice3/scan_out[0] (dpe_slice)
    1305.55   data arrival time
    -727.55   slack (VIOLATED)

Cause
-----

The RTL gates each ``scan_out`` with ``scan_en``, and the constraints of
that run left ``scan_en`` and ``test_mode`` free and gave the scan ports
500 ps budgets at 1.111 ns.
A path from one pin of the die to another across four slices then counts as
functional, although it only moves in scan shift, at 10 ns.

Fix
---

The functional mode holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, as the plan's modes say.
The scan ports are then timed in the shift mode alone.
The constraints of these runs were a temporary set written for the flow's
development, since the specification's constraints did not exist yet.
Their functional mode must hold the scan pins the same way, or the flow will
again spend its repair on this path.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - ``place_1``
     - -727.5
     - -10,138.1
     - 26,830
     - 19.7%
   * - ``place_2``
     - +119.2
     - 0
     - 26,679
     - 6.1%

The RTL also changed between the two runs, so part of the change in cells is
the RTL's.
