Top outline brought to 3:1
==========================

Up to run ``route_2`` the slice's core took the width of its macro band and
the height that 53% utilization then needed.
With 8 bonding groups that gave a slice of 139.8 x 171.5 um and a top of
585.8 x 235.4 um, 2.5:1 against the 3:1 of the requirements.

Fix
---

With ``BONDING_GROUPS`` at 4 the slice synthesizes to 6,604 um2 of cells with
their scan twins, against 7,247 before.
The slice floorplan now solves for the core whose top of four comes to 3:1 at
the same utilization, as the floorplan chapter derives, and spreads the four
macro pairs across the wider core with equal gaps of 4.32 um.
The gaps hold no rows, so they keep M2 to M4 free for wires that cross the
band.
Nothing else in the floorplan changed, and the top's outline follows the
slice's abstract as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_2``
     - ``route_3``
   * - Slice die (um)
     - 139.8 x 171.5
     - 152.8 x 148.0
   * - Top die (um)
     - 585.8 x 235.4 (2.49:1)
     - 637.6 x 211.7 (3.01:1)
   * - Slice cells, routed
     - 53,450
     - 48,047
   * - Slice setup and hold (ps)
     - +37.7, +11.2
     - +88.8, +5.6
   * - Slice global routing, worst gcell
     - 101%
     - 112%, 0.1% of the die over
   * - Top setup and hold (ps)
     - +59.2, +7.0
     - +48.0, +2.9
   * - Top global routing, die over capacity
     - 2.3%
     - 2.2%
   * - Top detailed routing
     - 15 minutes
     - 4 to 8 minutes
   * - Router violations, slice and top
     - 0, 0
     - 0, 0

Slack is the flow's own, on its extraction with both corners loaded.
The RTL and the flow changed between the runs as well (four bonding groups, a
buffer at every port and hold repair in scan shift), so the slack change is
not the outline's alone.

Open
----

The top's band is still the crowded part: global routing over the classifier
ways reaches 129%, and the repair on global routes added 3,844 hold buffers
there before detailed routing closed.
