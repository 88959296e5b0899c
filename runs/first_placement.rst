First placement of both levels
==============================

Both levels were synthesized from the RTL as it stood, floorplanned, given
scan flops, stitched and placed with timing repair at the slow corner.
Slack is for ideal clocks with 33 ps of setup uncertainty, 5% derates on
cells and nets and 10% on the SRAMs, scan flops and clock gates in.
Run ``place_3`` used the specification's constraints.
Runs ``place_1`` and ``place_2`` came before those existed and used a
temporary set written for the flow's development, so their slack is not
comparable.

.. list-table:: Run ``place_3`` against the targets
   :header-rows: 1

   * - Figure
     - Target
     - Slice
     - Top
   * - Placed worst slack
     - -55 ps or better
     - +95.3 ps
     - +129.6 ps
   * - Cells at synthesis
     - 24,000 slice, 15,000 top
     - 44,121
     - 23,127
   * - Cells after placement (no taps)
     - 
     - 47,544
     - 26,076
   * - SLVT share after placement
     - at most 32%
     - 3.7%
     - 4.7%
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
     - 139.8 x 170.4 um
     - 585.8 x 235.4 um (2.5:1)

Runs ``place_4`` and ``place_5`` repeated the flow on newer RTL, with the same
constraints, and met at +55.0 and +41.2 ps on the slice and +126.6 and
+66.0 ps at the top (``runs.csv``).

The floorplan and scan check passes on both levels: macro pairs and
orientations, empty pin channels with soft mouths, pin sides, the modulator
pins beneath their slices, routing layers, and five chains a level with four
lockup latches a chain at the top.

Cell count and outline
----------------------

The slice synthesizes to 1.8 times the planned cells, and the top's own logic
to 1.5 times.
With the macro band fixing the slice's width at 139.8 um, the 53% start makes
the slice 170.4 um tall instead of 114, and the top 235.4 um tall instead of
190.
The outline misses the plan's 3:1 by the same factor.
Placement adds 8% to the slice and 13% to the top, mostly buffers on the
scan enable and on nets of high fanout.
The slice's largest fanouts are the scheduler's per-flow group fields (256
loads each).

Data flow
---------

Nothing holds the logic to its half of the slice, and it lands only partly
where the plan puts it: 52% of the front end's and write side's named cells
are north of the band, and 39% of egress and the read side's are south.
The pins and the SRAM channels are the only pull.
At the top, the dispatch stages and the ingress registers are held in place
from run ``place_4`` on (``top_anchored_registers``).

Not run
-------

* Hold, the clock tree and routing are later stages.
* The early sign-off of the top on its placed DEF: the top's sign-off
  configuration reads the slice's views from the shared build folder, which
  this flow's runs did not write. The slice's early sign-off on its placed DEF
  of runs ``place_3`` and ``place_5`` passed (lock, placement, exceptions,
  constrained, sdc).
* Equivalence of the placed slice with its RTL gave no proof
  (``slice_equivalence``).
