Rows of the top and the placement check
=======================================

Until run ``route_10`` the top had rows only in the band and in the strip
south of the slices.
The taps step cut every row piece shorter than 7.5 um, which kept rows out
of the ways' pin channels, but also out of the 5 um channels between the
slices and the 3.9 um strips at the west and east edges.
The sign-off's placement check stopped on that DEF inside OpenROAD's
``check_placement`` (an index of 578 against 251 rows), which stood in
``signoff/pending`` as a tool row, with the router's own placement check of
every stage in its place.

Fix
---

The taps step now keeps every row piece of 1 um or more, so rows cover the
core, cut around the slices and the ways with a halo of one row:

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Row area
     - Row heights
     - Taps and end caps placed
   * - ``route_10``
     - 565
     - 39,396 um2
     - 249
     - 2,792 and 498
   * - ``route_11``
     - 3,636
     - 42,923 um2
     - 800
     - 2,792 and 1,600, less 624 in the pin channels

The ways' pin channels keep their rows, under a hard placement blockage, and
the taps that the step put there are taken out, so no cell sits between the
ways' pins.
The floorplan check now accepts a pin channel with rows if a hard blockage
covers it, and still fails on any cell in it.

The first placement with the new rows (``route_11``) drew logic into the
channel between slices 1 and 2, and global routing ended with congestion
there:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
   up to 140% near (316.9, 150.5) um.
   M6   1122126   181122   16.14%   1 / 0 / 34

A cell in a slice channel can reach nothing but along the channel, because
the slices block M2 to M6.
Soft blockages over the channels and the edge strips now keep the placer's
logic out, and leave their sites to taps and to the repeaters that repair
puts there; the next placement routed with no overflow.

Result
------

On ``route_11`` the sign-off's placement check ran on the top and passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 515 s
         note: nothing fails under the pending row dpe_top:placement:legal in signoff 1.6d:
         remove the row if its fault is mended

The tool row is removed from ``signoff/pending``.
The final run's placement check is in its own record.
