The core reset's bound into the slices
======================================

``rst_n`` is asynchronous and reaches only the first stage of each level's
reset synchronizer while ``test_mode`` is 0.
The top's constraints bound it to one core period (1,111 ps) from the port,
ignoring clock latency.
At the top, each slice is timed through its view, and the view counts the
slice's clock insertion at its synchronizer (about 200 ps at SS) into the
setup of its ``rst_n`` pin.
Through the view, the period bound therefore gives the top's wires time that
the slice's synchronizer needs.

Before
------

Up to release 1.0 the layout flow alone bounded the reset at 880 ps to the
slice pins (flat timing record).
The sign-off command read the constraints, which held only the period bound.
On the release layout (``route_15``) the three timers read the path to slice
0 as follows:

.. code-block:: text

   sign-off, SS:   rst_n -> u_slice0/rst_n             max_delay 1111.0  setup -67.4  slack 417.7
   flat, SS:       rst_n -> u_slice0/u_reset_sync.first  max_delay 1111.0  setup  53.5  slack 230.6

A layout could therefore pass sign-off with the path over its period, as
``route_11`` did in the flow before the flow's own bound (-22.7 ps flat).

Fix
---

The bound now stands in ``constraints/dpe_top.sdc`` in the functional mode,
with its reason: 880 ps from ``rst_n`` to the slices' ``rst_n`` pins, which
leaves each slice 231 ps for its clock insertion at the synchronizer.
The pins are selected only where they are leaf pins, so the layout flow and
the sign-off command, which see the slice as one cell, read the 880 ps bound.
Flat timing sees hierarchical pins there and times the whole path against the
period bound, which the 880 ps bound is derived from.
The layout flow sets no bound of its own any more.

After
-----

The sign-off command's slack check on the release layout with the new
constraints, and the flow's last report and flat timing on ``route_17``
(the layout of this change, below):

.. code-block:: text

   sign-off, SS, route_15:  rst_n -> u_slice0/rst_n             max_delay 880.0  setup -67.4  slack 186.7
   flow, SS, route_17:      rst_n -> u_slice0/rst_n             max_delay 880.0  setup -65.6  slack 221.4
   flat, SS, route_17:      rst_n -> u_slice0/u_reset_sync.first  max_delay 1111.0              slack 245.9

The top's figure lies 25 ps below the flat one, which is the margin that the
880 ps bound keeps over the slice's insertion at SS.

The layout moves
----------------

Synthesis is unchanged, since it already met the bound.
Timing-driven placement now reads the bound too, so the top's placement
moved.
On that layout (``route_16``), the clock pads brought the slices to -25.7 to
-13.8 ps of the top's mean by placement estimates, and slice 0 came out at
-37.8 ps once extracted, over the limit of 30 ps.
The pads aimed 16 ps early and stopped within half a pad of it; they now stop
above -14 ps, since the extracted arrivals came 12 ps earlier to 19 ps later
than the estimates over ``route_11``, ``route_12`` and ``route_16``.
Sign-off also read the top's hold at +0.03 ps against the flow's +2.4 ps on
``route_16``, so the post-route repair now keeps 5 ps in hand instead of 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_15``
     - ``route_16``
     - ``route_17``
   * - Slices from the top's mean, SS
     - -20.9 to -10.3 ps
     - -37.8 to -21.0 ps
     - -19.4 to -0.8 ps
   * - Slices from the top's mean, TT and FF
     - -14.2 to +4.1 ps
     - -24.8 to -9.5 ps (TT)
     - -8.6 to +4.2 ps
   * - Flow's last setup and hold
     - +14.0 and +2.3 ps
     - +19.9 and +2.4 ps
     - +18.5 and +5.3 ps
   * - Flat setup and hold
     - +27.4 and +2.3 ps
     - +59.7 and +2.4 ps
     - +18.5 and +5.3 ps
   * - Sign-off setup and hold (slack check)
     - +15.3 and +0.8 ps
     - +33.7 and +0.03 ps
     - +36.5 and +3.2 ps
