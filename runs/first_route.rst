First routing of both levels
============================

Both levels were taken from placement through the clock tree, setup and hold
repair at SS and FF, global and detailed routing, fill and GDS.
The slice was routed first, and the top was then built on the slice's routed
views.
Slack below is from the flow's own extraction of the routed wires, with both
corners loaded.

.. list-table:: Routed results
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Cells
     - Hold buffers
   * - ``route_1``
     - slice
     - +54.8
     - +9.2
     - 0
     - 54,568
     - 4,484 at the tree, 720 after global routing
   * - ``route_1``
     - top
     - +21.1
     - +4.0
     - 1,250
     - 35,858
     - 3,450 at the tree, 4,511 after global routing
   * - ``route_2``
     - slice
     - +37.7
     - +11.2
     - 0
     - 53,450
     - 4,089 at the tree, 498 after global routing
   * - ``route_2``
     - top
     - +59.2
     - +7.0
     - 0
     - 33,833
     - 3,317 at the tree, 2,157 after global routing

The slice's RTL moved between the two runs (the queue manager), so its figures
are not a before and after of one change.

SRAM clocks
-----------

The tree is built with the SRAM clock pins taken off the clock net, and each
pin is then hung on the register tree.
In the first try each pin went onto the nearest register leaf.
Its 25 fF then slowed that leaf.
The tree's registers came at 268.8 to 278.3 ps and bank 2's clock pin at
329.7 ps at SS, so each SRAM was clocked about 50 ps after the latest register
(``tools/logs/route.txt`` keeps the lines).

Each SRAM now has a leaf buffer of its own, of the same cell as the nearest
register leaf and driven from that leaf's parent.
That took the latest SRAM to 320.4 ps and the hold buffers from 4,625 to 4,484.
The SRAM clock still comes about 40 ps after the registers' mean, because of
the pin's load and the wire into the pin channel.

Of the 4,484 hold buffers of run ``route_1``, 3,681 stand on scan inputs, 0.30
a flop against the 0.28 that the budgets chapter expects, and 382 on SRAM
inputs, under one an input against the five that it expects.
The rest are on port registers, whose input delay of 0 ps counts from the mean
clock arrival, and on short register paths.

Top rails against the classifier ways
-------------------------------------

The top of run ``route_1`` routed every signal, but the router left 1,250
violations, all on the supply rails beside the four classifier ways: shorts,
spacing and end-of-line faults between a VDD or VSS rail on M1 or M2 and the
way, 312 or 313 at each way, each at a way's west or east edge.

The rows ended exactly at each way's west and east edges, so every M1 and M2
rail touched the way's blockage, which covers M1 to M4 over the whole macro.
The slice has no such row, because its macro band is flush with the core's
edges and its pin channels hold no rows.
The top's floorplan now keeps rows a row clear of the ways on their sides as
well as above and below, and run ``route_2`` ended with no violation.

Congestion at the top
---------------------

The top band routes the dispatch buses, ingress and the classifier over and
between the ways, where only M5 to M7 are free.
Global routing ends with 2.3% of the die over capacity, the worst gcell at
129% over way 3, and detailed routing takes 15 minutes against 8 seconds for
the slice, but it converges to no violation.
The slice's global routing has no gcell over capacity.
