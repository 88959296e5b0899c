First placement of both levels
==============================

Both levels were synthesized from the RTL as it stood, floorplanned, given
scan flops, stitched and placed with timing repair at the slow corner.
Slack is for ideal clocks with 33 ps of setup uncertainty and 5% derates,
scan flops and clock gates in.
The constraints were a temporary set written for the flow's development,
because the specification's constraints do not exist yet, so every slack
below is provisional.

.. list-table:: Run ``place_2`` against the targets
   :header-rows: 1

   * - Figure
     - Target
     - Slice
     - Top
   * - Placed worst slack
     - -55 ps or better
     - +125.0 ps
     - +119.2 ps
   * - Cells at synthesis
     - 24,000 slice, 15,000 top
     - 43,614
     - 23,184
   * - Cells after placement (no taps)
     - 
     - 47,290
     - 26,679
   * - SLVT share after placement
     - at most 32%
     - 4.2%
     - 6.1%
   * - Withdrawn cells
     - none
     - none
     - none
   * - Utilization at the floorplan
     - 53%
     - 52.9%
     - 
   * - Outline
     - about 3:1, 605 x 190 um
     - 139.8 x 169.8 um
     - 584.5 x 233.3 um (2.5:1)

The floorplan and scan check passes on both levels: macro pairs and
orientations, empty pin channels with soft mouths, pin sides, the modulator
pins beneath their slices, routing layers, and five chains a level with four
lockup latches a chain at the top.

Cell count and outline
----------------------

The slice synthesizes to 1.8 times the planned cells, and the top's own logic
to 1.5 times.
With the macro band fixing the slice's width at 139.8 um, the 53% start makes
the slice 169.8 um tall instead of 114, and the top 233.3 um tall instead of
190.
The outline misses the plan's 3:1 by the same factor.
Placement adds 8% to the slice and 15% to the top, mostly buffers on the
scan enable and on nets of high fanout.
The slice's largest fanouts are the scheduler's per-flow group fields (256
loads each).

Not run
-------

* Hold, the clock tree and routing are later stages.
* The early sign-off run: the sign-off configurations of the two levels do
  not exist yet.
* Equivalence of the placed netlists with the RTL is wired in (``make
  equiv-slice``) but has no result in this record.
