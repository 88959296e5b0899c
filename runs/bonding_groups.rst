Choice of BONDING_GROUPS
========================

``BONDING_GROUPS`` is set so that the placed cell count of the whole design
(four slices and the top's own cells, standard cells without taps, fill or
decap) lies nearest the planned 111,000.
Both levels were synthesized and placed at 8 groups (run ``place_5``) and at
4 groups (run ``route_3``, counted at its placement stage).
The egress unit alone was also synthesized at 4, 8 and 16 groups, which gave
21,587, 25,526 and 33,373 cells, so each group adds about 1,000 cells there.

.. list-table:: Cells per level
   :header-rows: 1

   * - Groups
     - Slice, synthesis
     - Slice, placed
     - Top, synthesis
     - Top, placed
     - Design, placed
   * - 8 (``place_5``)
     - 44,389
     - 48,003
     - 23,150
     - 26,798
     - 218,810
   * - 4 (``route_3``)
     - 39,538
     - 42,499
     - 23,074
     - 26,590
     - 196,586

The design is placed at 4 groups, the lowest value allowed, because every
allowed value lands far above 111,000.
The estimate of 24,000 cells per slice is missed by the design itself, not by
the parameter.
The scheduler keeps each flow's head frame length and bonding group in
registers (256 x 15 bits with their read multiplexers, about 6,000 cells),
because the queue manager announces heads as events and the decision must
know a frame's length before it commits credit.
The receive FIFO (16 words) and the front end's flow-to-group map add 1,800
more register bits.
The top's own logic is about 23,100 cells against an estimate of 15,000, and 2,880
register bits of it are the 40-entry overflow table that the classifier
capacity trial requires.

The clock tree, hold buffers and port buffers add about 5,500 cells to each
slice and 9,300 to the top after placement (run ``route_3``: 48,047 and
35,910 cells at the final stage).
