Hold buffers at the top
=======================

``make hold-buffers`` follows every hold buffer of a level's final netlist to
the pins that it pads and counts them by interface.
In run ``route_10``, the rebuild of ``route_9``, hold buffers were a fifth of
the top's cells.

.. list-table:: Hold buffers by interface
   :header-rows: 1

   * - Interface
     - Top, ``route_10``
     - Top, ``route_14``
     - Slice, both runs
   * - Scan inputs of registers (shift)
     - 6,190
     - 3,361
     - 4,240
   * - Modulator outputs
     - 1,128
     - 58
     - none
   * - Ingress inputs
     - 205
     - 197
     - 181 (receive)
   * - Other register inputs
     - 299 (classifier 134, dispatch stages 124, others 41)
     - 33
     - 71
   * - SRAM inputs
     - 64
     - 36
     - 785
   * - Slice inputs
     - 1
     - none
     - none
   * - All
     - 7,887 of 38,542 cells
     - 3,686 of 34,366 cells
     - 5,278 of 49,141 cells

Cause
-----

The top repaired hold twice before routing: 3,847 buffers at the clock tree
stage on placement estimates with 15 ps in hand, and 4,387 more on global
routes with 10 ps in hand.
The second round answered the estimate of the tree on global routes, which
put the top's mean clock arrival at 601.6 ps at SS, against 520.0 ps on
placement estimates and 491.4 ps once extracted:

.. code-block:: text

   placement  TOP mean 520.0; pins 236.7 228.3 226.5 225.1   mod3_data[30] hold slack 152.5
   global     TOP mean 601.6; pins 308.2 283.1 267.4 254.1   mod3_data[30] hold slack 104.3
   extracted  TOP mean 491.4; pins 201.9 208.3 198.3 191.5   mod3_data[30] hold slack 142.6

Port delays count from the top's mean clock arrival, and the slices were
clocked 31 to 48 ps before it (see the clock arrival record), so a
modulator output changed early against its hold bound wherever the estimate
moved the mean.
``mod3_data[30]`` ended with six hold buffers and 142.6 ps of hold slack at
FF, and setup 14.7 ps.
The scan paths run from one register's output straight into the next one's
scan input, so every ps of skew between neighbours on a chain takes a
buffer; the tree's registers lay 110 ps apart by the timer.

Fix
---

With the slices' clocks balanced, the top repairs hold where its estimate is
closest to the routed layout, with margins measured against it:

* at the clock tree stage, in both modes, on placement estimates with 12 ps
  in hand: over the 9,770 ends of ``route_10`` within 60 ps of a hold miss,
  the estimate read hold 0.5 ps worse than the extracted layout at the
  median and up to 12.2 ps better at the 99th percentile
* not on global routes, whose clock estimate was 110 ps late; there the top
  repairs setup alone, though the tool's setup repair still pads ends that
  miss hold by its estimate (74 buffers in ``route_14``, most on modulator
  outputs)
* after detailed routing, in both modes, on extracted parasitics with 2 ps in
  hand, since the top's extracted hold came within 0.1 ps of sign-off's on
  ``route_9`` (10.7 and 10.8 ps); the router reroutes after each round

The margin after routing proved thinner than that measurement said.
Sign-off read the top's hold 0.9 ps below the flow's end on ``route_12``
(+2.5 and +1.6 ps) and 1.5 ps below it on ``route_14`` and ``route_15``
(+2.3 and +0.8 ps), so the last 2 ps leave under a picosecond; a wider margin
there was not tried.

The step after detailed routing that takes hold buffers off outputs now also
takes them off where the top's share of a modulator output passes the 100 ps
that the slice's budget leaves it (see the flat timing record), as far as
hold keeps 30 ps: one in ``route_14``.
The slice keeps its margins (15 and 10 ps), because it signs off with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree stage
     - Global routes
     - After detailed routing
     - Top's flow, setup and hold at its end
   * - ``route_10``
     - 3,847
     - 4,387
     - 348 taken off
     - 0.0 ps, +10.7 ps
   * - ``route_11``
     - 2,808
     - 73
     - 3
     - +11.8 ps, +3.4 ps
   * - ``route_12``
     - 3,555
     - 36
     - 12
     - +11.2 ps, +2.5 ps
   * - ``route_14``
     - 3,588
     - 74
     - 8, and 1 taken off
     - +14.0 ps, +2.3 ps

Most of what remains is on the scan paths, where hold buffers answer the skew
between neighbours on a chain.
Stitching the chains after the tree, by leaf, would cut these further; it was
not tried.
